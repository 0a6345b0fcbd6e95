# Tap distance over the whole die: a stand-in for the kit deck's latch-up rule
# (ACTIVE.LUP.1, 30 um), run by `make drc-whole-die`.
#
# The deck grows every n-type (p-type) transistor's active area by 30 um,
# merges the grown shapes and flags each merged blob that touches no p-type
# (n-type) tap. On a whole die the grown shapes merge into one polygon that
# spans the die, and the interaction test against it did not finish, so this
# script grows the taps instead, keeps each grown tap a shape of its own
# (raw, not merged) and flags every transistor active shape that touches
# none of them:
#
#   ngate.not_interacting(ptap.sized(30 um).raw)    ngate = active & nselect, at a gate
#   pgate.not_interacting(ntap.sized(30 um).raw)    ptap  = active & pselect outside nwell
#                                                   ntap  = active & nselect inside nwell
#
# When neither output holds a shape, the deck's rule holds none either: a
# shape P that touches a tap T grown by 30 um has a point p within 30 um of
# a point t of T in both axes (the grown shape of a Manhattan polygon is
# its sum with a square of side 60 um centred on the origin), so t lies in
# P grown by 30 um, and the deck's blob that holds P touches T. The check
# is stricter than the deck's rule, which passes a whole blob when any one
# of its shapes reaches a tap.
#
# Layers as the kit deck numbers them. Usage:
#   klayout -b -r scripts/drc_latchup.drc -rd in_gds=GDS -rd report_file=LYRDB

source($in_gds)
report("marg tap distance (stand-in for ACTIVE.LUP.1)", $report_file)
flat
verbose(true)

nwell = input(1, 0)
gate = input(7, 0)
active = input(11, 0)
nselect = input(12, 0)
pselect = input(13, 0)

ngate = active.interacting(gate) & nselect
pgate = active.interacting(gate) & pselect
ptap = active & pselect - nwell
ntap = active & nselect & nwell

counts = { "n-type transistor active" => ngate, "p-type transistor active" => pgate,
           "p-type tap" => ptap, "n-type tap" => ntap }.collect { |name, layer| [name, layer.count] }
counts.each { |name, count| puts "tap distance: #{count} #{name} shapes" }
counts.each do |name, count|
  raise "tap distance: no #{name} shape in #{$in_gds}" if count == 0
end

ngate.not_interacting(ptap.sized(30.um).raw).output("LATCHUP.N",
  "n-type transistor active with no p-type tap within 30 um (stand-in for ACTIVE.LUP.1)")
pgate.not_interacting(ntap.sized(30.um).raw).output("LATCHUP.P",
  "p-type transistor active with no n-type tap within 30 um (stand-in for ACTIVE.LUP.1)")
