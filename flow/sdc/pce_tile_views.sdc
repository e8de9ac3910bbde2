# Bluefin-PCE tile constraints for timing views

# Read the tile constraints without port drivers
set tile_port_drivers 0
source [file join [file dirname [info script]] pce_tile.sdc]
unset tile_port_drivers
