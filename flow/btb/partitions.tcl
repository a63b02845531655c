# Scan chains and clock insertion of a partition master, read from its final
# database (flow/lib/partition_query.tcl in a session of its own)

proc partition_facts { master } {
  set database [lsearch -inline -glob $::env(PARTITION_DATABASES) */$master/base/6_final.odb]
  if { $database eq "" } {
    error "partitions.tcl: no final database of $master in PARTITION_DATABASES"
  }
  set results [file dirname $database]
  set ::env(QUERY_DATABASE) $database
  set ::env(QUERY_SDC) $results/6_final.sdc
  set ::env(QUERY_SPEF) $results/6_final.spef
  set ::env(QUERY_LIBS) [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
  set output [exec -ignorestderr [info nameofexecutable] -no_init -no_splash -threads 1 -exit \
    $::env(FLOW_LIB)/partition_query.tcl]
  if { ![regexp {partition_query: chains ([0-9 ]+)} $output -> chains]
       || ![regexp {partition_query: insertion ([0-9.]+)} $output -> insertion] } {
    error "partitions.tcl: no chains or insertion read for $master:\n$output"
  }
  puts [format "Partition %s: insertion %.1f ps at SS, chains %s" $master $insertion $chains]
  return [dict create chains [string trim $chains] insertion $insertion]
}

# Insertion of each partition master placed in the current block (ps)
proc partition_insertions { } {
  set insertion [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] && ![dict exists $insertion [$master getName]] } {
      dict set insertion [$master getName] [dict get [partition_facts [$master getName]] insertion]
    }
  }
  return $insertion
}
