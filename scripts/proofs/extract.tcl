# One design's unit for the survivor proofs, run as yosys -c with its settings in the environment
yosys -import

set name $::env(NAME)
set top $::env(TOP)

# Read and cut
read_slang --keep-hierarchy --ignore-assertions -j 1 --top $top {*}$::env(PARAMETERS) {*}$::env(FILES)
hierarchy -top $top
if {$::env(INSTANCES) ne ""} {
  set cut {}
  foreach instance $::env(INSTANCES) {
    lappend cut $top/c:$instance
  }
  foreach gate $::env(GATES) {
    select -assert-count 1 $top/c:$gate
    lappend cut $top/c:$gate %ci2
  }
  foreach register $::env(REGISTERS) {
    select -assert-count 1 $top/w:$register
    lappend cut $top/w:$register %ci1
  }
  submod -name $name {*}$cut
  hierarchy -top $name
} else {
  yosys rename $top $name
}
flatten

# Open model inputs become ports that both designs share
# This comes before any clean-up, which would tie an undriven wire to a constant.
foreach {wire port} $::env(FREE) {
  select -assert-count 1 $name/w:$wire
  expose -input $name/w:$wire
  yosys cd $name
  yosys rename $wire $port
  yosys cd ..
}

# Inner signals that the proof's lemmas read, as outputs that are not compared
opt_clean
foreach {wire port} $::env(PROBES) {
  select -assert-count 1 $name/w:$wire
  expose $name/w:$wire
  yosys cd $name
  yosys rename $wire $port
  yosys cd ..
}

opt_clean
write_rtlil $::env(OUT).il
write_json $::env(OUT).json
