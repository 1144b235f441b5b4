read_slang rtl/cdc_sync.sv rtl/clk_gate.sv rtl/clk_mux.sv proof/scan_env.sv --top scan_env
hierarchy -top scan_env
proc
flatten
rename scan_env gold
design -stash gold

read_slang rtl/cdc_sync.sv rtl/clk_gate.sv mutant/rtl/clk_mux.sv proof/scan_env.sv --top scan_env
hierarchy -top scan_env
proc
flatten
rename scan_env gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
memory
opt_clean

equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
