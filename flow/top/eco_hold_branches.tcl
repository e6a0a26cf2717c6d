# hold where it arises
# The output register's D pins take tex_ready through a short branch and a
# long one that share their last cells, so repair_timing can't buffer them
# at D without losing setup. Each path that still misses hold gets a delay
# buffer on the load pin nearest its end whose worst setup path keeps the
# margin, which is where its own branch leaves the long one.
proc hold_branch_repair { hold_margin setup_margin buffer_cell max_rounds } {
  set hold_margin [expr { $hold_margin * 1e-12 }]
  set setup_margin [expr { $setup_margin * 1e-12 }]
  set inserted 0
  for { set round 0 } { $round < $max_rounds } { incr round } {
    set path_ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $hold_margin]
    if { [llength $path_ends] == 0 } break
    # the paths are read out first, since a setup query renews the search
    # and leaves the hold path ends behind
    set misses {}
    foreach path_end $path_ends {
      lappend misses [list [expr { $hold_margin - [$path_end slack] }] \
        [lreverse [[$path_end path] pins]]]
    }
    set targets {}
    set unplaced 0
    foreach miss $misses {
      lassign $miss need pins
      set chosen ""
      foreach pin $pins {
        if { [get_property $pin is_port] || [get_property $pin direction] ne "input" } continue
        set setup [get_property $pin slack_max]
        if { $setup eq "" || $setup eq "INF" } continue
        # a buffer's delay at SS is about twice its delay at FF, where most of these miss
        if { $setup - 2.0 * $need >= $setup_margin } {
          set chosen $pin
          break
        }
      }
      if { $chosen eq "" } {
        incr unplaced
        continue
      }
      dict set targets [get_full_name $chosen] $chosen
    }
    utl::info FLW 968 "hold round $round: [llength $misses] paths under the margin, [dict size $targets] load pins\
      to delay, $unplaced paths with no pin that keeps setup"
    if { [dict size $targets] == 0 } break
    dict for {name pin} $targets {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
      incr inserted
    }
  }
  utl::info FLW 969 "$inserted hold buffers on branch load pins"
  return $inserted
}
