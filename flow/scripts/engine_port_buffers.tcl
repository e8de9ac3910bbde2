# Engine port buffers kept

# Stitch the scan chains as every engine does
source flow/scripts/engine_scan_stitch.tcl

# Keep the buffer at every buffered signal port
# Repair with a setup margin took the input buffers of late link ports out,
# which leaves the port on logic. The net of each port that meets only
# buffers is kept as it is, so its buffer stays and may still be sized.
# Ports on a flop (scan inputs) get their hold buffer later and are left.
set block [ord::get_db_block]
set kept 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk pclk} } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    continue
  }
  set buffered [expr { [llength [$net getITerms]] > 0 }]
  foreach iterm [$net getITerms] {
    if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set buffered 0
    }
  }
  if { $buffered } {
    $net setDoNotTouch 1
    incr kept
  }
}
puts "engine port buffers: $kept port nets kept"
