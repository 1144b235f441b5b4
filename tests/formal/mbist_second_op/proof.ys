read_slang rtl/mbist.sv proof/mbist_env.sv --top mbist_env
hierarchy -top mbist_env
proc
flatten
rename mbist_env gold
design -stash gold

read_slang mutant/rtl/mbist.sv proof/mbist_env.sv --top mbist_env
hierarchy -top mbist_env
proc
flatten
rename mbist_env gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
memory
opt_clean

# second_op and the data bit differ outside the cycles that use them
equiv_make -blacklist proof/unmatched.txt gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
