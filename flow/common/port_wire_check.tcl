read_db $::env(CHECK_ODB)
drt::check_drc -box $::env(CHECK_BOX) -output_file $::env(CHECK_REPORT)
puts "PORT WIRE DRC FINISHED"
