read_slang rtl/dv_tables_pkg.sv proof/vld_table_flops.sv proof/vld_words_flops.sv proof/vld_space_flops.sv rtl/vld.sv proof/vld_env.sv --top vld_env -G CHECKED=1
hierarchy -top vld_env
proc
flatten
rename vld_env gold
design -stash gold

read_slang rtl/dv_tables_pkg.sv proof/vld_table_flops.sv proof/vld_words_flops.sv proof/vld_space_flops.sv mutant/rtl/vld.sv proof/vld_env.sv --top vld_env
hierarchy -top vld_env
proc
flatten
rename vld_env gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
memory
opt_clean

# space_room differs outside S_BLOCK_ISSUE, where it is read
equiv_make -blacklist proof/unmatched.txt gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
