include = "signoff/solent_sic_fast.limits.toml"
