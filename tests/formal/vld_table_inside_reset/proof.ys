# the gated units become enabled registers on clk, since the induction steps every register on one clock; a
# register behind the kit's gate loads at the edge where the enable was high before it, which is what the
# enabled register does with test_mode low
!python3 proof/enable_flops.py rtl gold vld_table.sv vld_words.sv vld_space.sv
!python3 proof/enable_flops.py mutant/rtl gate vld_table.sv vld_words.sv vld_space.sv

read_slang rtl/dv_tables_pkg.sv gold/vld_table.sv gold/vld_words.sv gold/vld_space.sv rtl/vld.sv rtl/clk_gate.sv proof/kit_cells.sv proof/vld_env.sv --top vld_env -G CHECKED=1
hierarchy -top vld_env
proc
flatten
setundef -undriven -expose
rename vld_env gold
design -stash gold

read_slang rtl/dv_tables_pkg.sv gate/vld_table.sv gate/vld_words.sv gate/vld_space.sv mutant/rtl/vld.sv rtl/clk_gate.sv proof/kit_cells.sv proof/vld_env.sv --top vld_env
hierarchy -top vld_env
proc
flatten
setundef -undriven -expose
rename vld_env gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
memory
opt_clean

# the flag differs only until its entry is first written after a reset, and nothing reads it until then
equiv_make -blacklist proof/unmatched.txt gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
