f2384d2268fe4c3961f05f1feaf96948ddd85cf9b572cc3eda2d873b1fd4fd36  build/solent_sic_fast/stream_reset/solent_sic.def
b31f8e31a0091a645b7a85701d5ec6b19d20a847fa798f6b31ed90841e7a60e1  build/solent_sic_fast/gds/solent_sic.gds
