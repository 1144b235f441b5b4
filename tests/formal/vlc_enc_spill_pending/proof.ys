read_slang rtl/dv_tables_pkg.sv rtl/level_select.sv rtl/vlc_enc.sv rtl/clk_gate.sv proof/kit_cells.sv proof/vlc_env.sv --top vlc_env
hierarchy -top vlc_env
proc
flatten
setundef -undriven -expose
rename vlc_env gold
design -stash gold

read_slang rtl/dv_tables_pkg.sv rtl/level_select.sv mutant/rtl/vlc_enc.sv rtl/clk_gate.sv proof/kit_cells.sv proof/vlc_env.sv --top vlc_env
hierarchy -top vlc_env
proc
flatten
setundef -undriven -expose
rename vlc_env gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
memory
opt_clean

# spill_pending differs only in the idle state; the clock gates are stubs whose outputs are free inputs shared
# by both copies, which holds because no gate enable reads spill_pending or pending_fill
equiv_make -blacklist proof/unmatched.txt gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
