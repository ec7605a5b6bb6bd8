# slang gives every instance of a black box the local parameters of its module,
# and the timing tools' netlist reader takes no parameter list, so they go.
foreach module $::env(SYNTH_BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach {- name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}
