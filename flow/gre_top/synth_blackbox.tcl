# The partition's instances keep their ports only: OpenSTA reads no parameter on a macro's instance,
# and the front end adds some of its own beside LANES
set cells [tee -q -s result.string dump t:qr_engine]
foreach {- name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
  setparam -unset $name t:qr_engine
}

# Each spine keeps its own group-bus and reset registers. They hold equal values, and merging
# them would leave one register driving all four spines. The spine arrays come in as memories,
# so they become registers first.
memory -nomap gre_top
memory_map gre_top
setattr -set keep 1 {gre_top/t:$*dff*}
