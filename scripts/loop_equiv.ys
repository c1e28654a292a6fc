# Prove the compare-select array equal to its frozen description
#
# The Makefile writes the frozen acs_array as acs_array_reference in
# build/loop_equiv/reference.sv, and names the file under test in
# build/loop_equiv/candidate.sv. The proof matches the two modules' registers by
# name, proves each matched signal for one step from the registers, then by
# induction, and fails on any signal left unproven.

read_slang build/loop_equiv/reference.sv build/loop_equiv/candidate.sv --top acs_array_reference --top acs_array
proc
opt_clean
rename acs_array_reference gold
rename acs_array gate
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 1
equiv_induct
equiv_status -assert
