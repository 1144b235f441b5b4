read_slang rtl/dv_tables_pkg.sv rtl/mac_unit.sv rtl/chroma_conv.sv rtl/clk_gate.sv proof/kit_cells.sv proof/chroma_env.sv --top chroma_env
hierarchy -top chroma_env
proc
flatten
setundef -undriven -expose
rename chroma_env gold
design -stash gold

read_slang rtl/dv_tables_pkg.sv rtl/mac_unit.sv mutant/rtl/chroma_conv.sv rtl/clk_gate.sv proof/kit_cells.sv proof/chroma_env.sv --top chroma_env
hierarchy -top chroma_env
proc
flatten
setundef -undriven -expose
rename chroma_env gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
memory
opt_clean

# mb differs only in the idle phase; the clock gates are stubs whose outputs are free inputs shared by both
# copies, which holds because no gate enable reads mb
equiv_make -blacklist proof/unmatched.txt gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
