# OPEN NETS AFTER THE FLOW'S ROUTING
# The detailed router's ECO passes rewrite nets that nothing changed and can drop a segment of a
# clock trunk under its non-default rule without a marker. In run f11 the database after the
# detailed route and its antenna passes (5_2_route.odb) extracted with every net joined, and the
# fill stage's reroute of two diodes moved off supply connectors left clknet_2_0_0_clk_regs and
# clknet_1_0_2_clk_regs open (their wires grew from 41 and 95 to 53 and 107 items). The routed
# database is therefore extracted in a session of its own (extract_parasitics reorders the wires
# of the session it runs in), each net whose pins the extraction leaves apart loses its wire and
# guides and is routed again, up to twice, and a net still open stops the stage.
proc lbf_route_open_nets { work report } {
  set block [ord::get_db_block]
  file mkdir $work
  for {set attempt 1} {1} {incr attempt} {
    set odb $work/open_check_$attempt.odb
    set spef $work/open_check_$attempt.spef
    set log $work/open_check_$attempt.log
    write_db $odb
    if { [catch { exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef PLATFORM_DIR=$::env(PLATFORM_DIR) \
                    openroad -no_splash -threads $::env(NUM_CORES) -exit \
                    [file join $::lbf_open_nets_scripts eco_extract.tcl] >& $log } message] } {
      utl::error FLW 970 "extraction of $odb stopped ($message), see $log"
    }
    set stream [open $log]
    set finished [regexp -line {^EXTRACTION FINISHED$} [read $stream]]
    close $stream
    if { !$finished || ![file exists $spef] } { utl::error FLW 971 "extraction of $odb did not finish, see $log" }
    set list $work/open_nets_$attempt.txt
    if { [catch { exec python3 [file join $::lbf_open_nets_scripts spef_opens.py] --spef $spef --out $list } summary] } {
      utl::error FLW 972 "the open net check of $spef stopped: $summary"
    }
    puts $summary
    set stream [open $list]
    set names [regexp -all -inline {\S+} [read $stream]]
    close $stream
    file delete $spef $odb
    puts "Open nets after routing, check $attempt: [llength $names]"
    if { ![llength $names] } { return }
    if { $attempt > 2 } { utl::error FLW 973 "[llength $names] nets are still open after routing: $names" }
    puts "Nets routed again: $names"

    # The incremental global route runs with the rules lifted (GRT-0183 on ruled nets, run f4)
    # and the rules are given back before the detailed router runs.
    set ruled [lbf_lift_rules]
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if { $net eq "NULL" || [$net isSpecial] } { continue }
      if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
      foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    }
    global_route -end_incremental
    # An incremental route can leave a net whose wire was destroyed without guides (four clock
    # nets of run t11eco), which the detailed router would leave unrouted.
    set missing {}
    foreach name $names {
      set net [$block findNet $name]
      if { $net ne "NULL" && ![$net isSpecial] && ![llength [$net getGuides]] } { lappend missing $name }
    }
    if { [llength $missing] } {
      puts "Nets without guides after the incremental route: $missing; routed globally"
      global_route -allow_congestion -congestion_iterations 30
    }
    lbf_restore_rules $ruled
    lbf_route_keeping_port_wires $report -droute_end_iter 8 -verbose 1
  }
}

set ::lbf_open_nets_scripts [file dirname [file normalize [info script]]]
source [file join $::lbf_open_nets_scripts ndr_lift.tcl]
