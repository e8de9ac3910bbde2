# Bluefin-PCE engine constraints for timing views

# Read the engine constraints without port drivers
set engine_port_drivers 0
source [file join [file dirname [info script]] pce_engine.sdc]
unset engine_port_drivers
