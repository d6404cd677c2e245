d5ed494f188d74cf1b4b7e07f70650aef397adbf434efe02384fc8b6ff88fbc1  build/solent_sic/stream_reset/solent_sic.def
bfdfe6af0d9710a1ed7ce9be2c2ce7a29b1cf989cdb76923c674bfc0a0660595  build/solent_sic/gds/solent_sic.gds
