set adders frd_coef_add*
flatten $adders
opt $adders
techmap $adders
opt -fast $adders

# The coefficient adders are kept modules, so ABC maps each on its own. The area script
# that suits the rest of the design turns the 32-bit carry lookahead into a 4.3 ns path at
# the slow corner, which leaves E6 short of its reserve. They are mapped here with the speed
# script instead (2.3 ns, about 37% more adder area), and the main mapping then finds
# nothing left to map in them.
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$::lib_args {*}$::lib_dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr $adders
opt_clean $adders
