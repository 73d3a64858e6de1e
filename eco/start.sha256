# SHA-256 of the frozen cluster's final DEF and stream, as make rebuilds
# them from the frozen sources with THREADS=8; the ECO stage runs only on
# this start (scripts/check_eco_start.sh)
002cd068a486edfff5b52934ece123fda5a1e48d0332639cbc4f7938da06ed4d build/cgra_cluster/6_final.def
bbd85d1dc1f2f83a8f4f0085cbcbfca715baf8110f820aca5a41b1f68fbd5bc6 build/cgra_cluster/6_final.gds
