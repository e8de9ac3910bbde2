# Drain port region released

# Remove the region once detailed placement has legalized its registers
# The final layout carries no region, because the sign-off's placement check
# stops on one. Later legalization moves the registers by a few sites at most.
set block [ord::get_db_block]
set group [$block findGroup drain_port]
set region [$block findRegion drain_port]
if { $group == "NULL" || $region == "NULL" } {
  utl::error FLW 972 "engine port region: no region drain_port to release"
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
puts "engine port region: released"
