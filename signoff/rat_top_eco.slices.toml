# rat_top_eco: power of each hardened slice in the top's drop analysis

# Full-load power of one ECO slice, standard cells and SRAMs, from that
# slice's own whole sign-off run (runs/signoff.csv, rat_slice_eco power_mw).
# make slice-power-entry-eco fails when the two part.
[power]
macro_mw.rat_slice = 25.1357
