18e26e24611465172aa1f7f91c0473d5035e4c5ab0e596d393e8f12a77187e82  build/solent_sic_r/stream_reset/solent_sic.def
5f4a4dd82fb43fa0667b2ddd9c215a893ab8685e4f2c19baa750193cb1425e9c  build/solent_sic_r/gds/solent_sic.gds
