# Engine port buffers kept

# Stitch the scan chains as every engine does
source flow/scripts/engine_scan_stitch.tcl

# Buffer every signal port and keep its buffer
# Repair with a setup margin rebuilt the logic of late link ports onto the
# port itself, which leaves the port on logic. Each port that meets other
# cells than a buffer gets one here, and each port's own net is then kept
# as it is, so its buffer stays and may still be sized. Scan inputs get
# their hold buffers behind it.
set block [ord::get_db_block]
set added 0
set kept 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk pclk} } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" || [llength [$net getITerms]] == 0 } {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set buffered 0
    }
  }
  if { !$buffered } {
    insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name port_buffer -net_name port_net
    incr added
  }
  [$bterm getNet] setDoNotTouch 1
  incr kept
}
puts "engine port buffers: $added buffers added, $kept port nets kept"
