hierarchy -check -top ctrl_top
synth_ecp5 -nowidelut -top ctrl_top -json build/top/ctrl_top.json
tee -o build/top/synth_stat.txt stat
