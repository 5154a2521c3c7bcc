# rat_top: power of each hardened slice in the top's drop analysis

# Full-load power of one slice, standard cells and SRAMs, from the slice's
# own whole sign-off run (runs/signoff.csv, rat_slice power_mw). make
# slice-power-entry fails when the two part.
[power]
macro_mw.rat_slice = 25.1353
