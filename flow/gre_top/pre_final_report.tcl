# Before the finish stage's report

# M8 and M9 resistance for the drop analysis
source flow/gre_top/layer_rc.tcl

# The L-shaped die stands in the database as a rectangle with the notch held by
# system-reserved obstructions on every layer. The stage deletes every routing
# obstruction before it writes the DEF, and stops (ODB-1111) at the first of
# those; they are kept, and all others deleted as before.
if {[info commands ::odb::dbObstruction_destroy_any] eq ""} {
  rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_any
  proc ::odb::dbObstruction_destroy {obstruction} {
    if {![$obstruction isSystemReserved]} {
      ::odb::dbObstruction_destroy_any $obstruction
    }
  }
}

# The final database carries the partition's final abstract
source flow/gre_top/partition_abstract.tcl
gre_top_partition_abstract $::env(QR_ENGINE_LEF) qr_engine
