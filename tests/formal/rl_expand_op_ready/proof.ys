read_slang rtl/dv_tables_pkg.sv rtl/rl_expand.sv --top rl_expand
rename rl_expand gold
design -stash gold

read_slang rtl/dv_tables_pkg.sv mutant/rtl/rl_expand.sv --top rl_expand
rename rl_expand gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
proc
memory
opt_clean

equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
