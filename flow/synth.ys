hierarchy -check -top ctrl_top

# constants and unused ports across the unit boundaries
proc
flatten
opt_expr
opt_clean
opt_hier
opt_expr
opt_clean
opt_hier
opt_expr
opt_clean
opt_hier
opt_expr
opt_clean
opt_hier
opt_clean

synth_ecp5 -nowidelut -top ctrl_top -json build/top/ctrl_top.json
tee -o build/top/synth_stat.txt stat
