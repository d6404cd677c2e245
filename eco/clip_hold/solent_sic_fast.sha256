9aa64938f1e64e68f54a9c2d436c461570694bffe5b2bad11c654cc42f059c62  build/solent_sic_fast/threshold/solent_sic.def
ebcea739032d0bf6fbe36049be27baa7b8bc42eb2fa8fd487dc2614bbc9b0041  build/solent_sic_fast/gds/solent_sic.gds
