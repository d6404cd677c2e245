bb68805d5bcccce7c333d9fba679dcc1a6ff31d54d26679b4fc48a0481fbb42b  build/solent_sic_r/threshold/solent_sic.def
59867a252f376b39bf038078afcae744229a354befecd3be0f74c7e63c5de896  build/solent_sic_r/gds/solent_sic.gds
