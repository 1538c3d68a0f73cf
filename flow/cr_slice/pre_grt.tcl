# Global route's hold repair margin. Where CR_GRT_HOLD_MARGIN is set, it
# takes the place of HOLD_SLACK_MARGIN (10 ps) for global route's repair
# only; the tree's repair and the post-route ECO keep their own margins.
# See flow/cr_slice/config.mk.
if {[env_var_exists_and_non_empty CR_GRT_HOLD_MARGIN]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(CR_GRT_HOLD_MARGIN)
  puts "pre_grt: global route repairs hold with a margin of $::env(HOLD_SLACK_MARGIN) ps"
}
