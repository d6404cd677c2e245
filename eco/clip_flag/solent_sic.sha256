22c9e58b6034d7d7b25393a745fffa6f8a655a7308d2946c83df8cc8e29e5112  build/solent_sic/threshold/solent_sic.def
eafd9651dec8e592f71879cc6c345b36f6793a661e325f44f6a079b15159ca24  build/solent_sic/gds/solent_sic.gds
