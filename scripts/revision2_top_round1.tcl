# Round 1 of the top: threshold swaps on the paths that miss at 869.5 ps
# Swaps to a faster flavour keep every cell's footprint and wires. The
# margin covers sign-off's own extraction.
repair_timing -setup -setup_margin 15 -sequence vt_swap -skip_last_gasp
