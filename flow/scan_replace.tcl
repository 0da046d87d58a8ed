# Scan replacement

# Swap the flip-flops for their scan twins ahead of the grid
# scan_replace crashes on IHP once the power grid exists, so it runs here rather than with stitching.
scan_replace

# Tie off the scan pins until the chains are stitched
# Every scan enable joins scan_en, and every scan input takes its own flip-flop's output, so no scan
# pin floats and the stitching only has to move the scan inputs.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    [$inst findITerm SCE] connect $scan_enable
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $output
    }
    [$inst findITerm SCD] connect $output
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
puts "Scan replacement: $scan scan flip-flops, $plain plain ones left"
