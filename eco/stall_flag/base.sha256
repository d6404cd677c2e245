51e994b5595c3eeb9ee16c1ca986ea2ece759d70d0820e77d1d3f4fb193ac34d  build/eco/solent_sic.def
