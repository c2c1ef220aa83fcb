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

# FINAL ADDERS, 150 MHZ GRADE
# Mapped with the area script inside its product, the final adder of a frd_lane_dot is 22 to
# 25 gates deep, about 3 ns of the 6.67 ns cycle at the slow corner, and so is the adder after
# the E8 carry-save tree. For the grade the adders of the E3 rotation, the E4 gain and E8 are
# cut out into kept modules of their own and mapped as the coefficient adders are, with a
# Kogge-Stone carry tree and the speed script. Cut out, the adders of all 16 update and
# prediction products as well took the cells from 45.9% to 47.7% of the core, past the 46%
# sizing of the fixed outline, so E5 and E7 rely on clock skew instead (flow/skew.tcl).
if {[info exists ::env(FRD_GRADE)] && $::env(FRD_GRADE) eq "150"} {
  set cuts {
    {frd_lane_dot*rotation frd_lane_dot*gain} partial_sum final_adder 4
    {frd_lane$*} prediction_partial_sum prediction_adder 2
  }
  foreach {modules tree_sum name count} $cuts {
    opt_clean {*}$modules
    set adders [join [lmap module $modules {list $module/w:$tree_sum %co1 $module/t:\$add %i}]]
    select -assert-count $count {*}$adders
    setattr -set submod "\"$name\"" {*}$adders
  }
  submod
  set cut_adders {*_final_adder *_prediction_adder}
  select -assert-mod-count 6 {*}$cut_adders
  setattr -mod -set keep_hierarchy 1 {*}$cut_adders
  techmap -map +/techmap.v -map +/choices/kogge-stone.v {*}$cut_adders
  opt -fast {*}$cut_adders
  abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$::lib_args {*}$::lib_dont_use_args \
    -constr $::env(OBJECTS_DIR)/abc.constr {*}$cut_adders
  opt_clean {*}$cut_adders
}
