# netlist of a copied database for timing, without the physical-only cells
# (taps, fillers), which have no timing view
if { [info exists ::env(STA_ESTIMATE_SPEF)] } {
  source [file join [file dirname [info script]] libraries.tcl]
}
read_db $::env(STA_ODB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] eq "SIGNAL" } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(STA_NETLIST)

# parasitics of a database that is not routed yet, estimated from placement
if { [info exists ::env(STA_ESTIMATE_SPEF)] } {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(STA_ESTIMATE_SPEF)
}
puts "result end"
