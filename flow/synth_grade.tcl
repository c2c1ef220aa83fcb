source [file join [file dirname $::env(SYNTH_CANONICALIZE_TCL)] synth_adders.tcl]

# SINE TABLE NEGATION, 150 MHZ GRADE
# The sine tables' sign step negates the registered magnitude on its way to the reference
# registers. The area script ripples that 16-bit increment through about 15 gate pairs,
# 3 ns at the slow corner, and the prediction cosine missed by 1.6 ns after the fix stage on
# the grade's first layout with the lanes' write-back forwarding. The negation is cut out
# and mapped as the final adders are, with a Kogge-Stone carry tree and the speed script.
select -assert-min 1 frd_sine_rom*/t:\$neg
setattr -set submod "\"negation\"" frd_sine_rom*/t:\$neg
submod
select -assert-any *_negation
setattr -mod -set keep_hierarchy 1 *_negation
techmap -map +/techmap.v -map +/choices/kogge-stone.v *_negation
opt -fast *_negation
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$::lib_args {*}$::lib_dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr *_negation
opt_clean *_negation
