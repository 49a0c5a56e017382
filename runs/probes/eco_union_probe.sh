#!/usr/bin/env bash
# Written for the ECO that keeps the route stage's wires (flow/scripts/eco.tcl and eco_nets.tcl of
# commit 66c3422): run it from a checkout of that commit, since it stops when the lines that it
# changes are missing.
# Probe: the ECO stage with each net whose pins moved out of the route stage's guides routed on
# those guides and the plain global route's together, in place of the plain global route's
# alone. Builds copies of flow/scripts/eco.tcl and flow/scripts/eco_nets.tcl that differ only
# there, runs the stage on a routed build, extracts its result and reports setup, hold and slew.
# usage: runs/probes/eco_union_probe.sh BUILD_FLOW_DIR OUT_DIR   (from the repository's root)
# BUILD_FLOW_DIR holds route.odb, route_in.guide and reports/route_drc.rpt of a finished route
# stage; the stage runs on the flow's pinned thread count.
set -euo pipefail
flow=$(realpath "$1")
out=$(realpath -m "$2")
mkdir -p "$out/logs" "$out/reports"
awk '
/^    if \{!\$covered\} continue$/ {
  print "    if {!$covered} {"
  print "      foreach box $net_boxes {"
  print "        lassign $box x1 y1 x2 y2 layer_name"
  print "        odb::dbGuide_create $net [$tech findLayer $layer_name] [$tech findLayer $layer_name] [odb::new_Rect $x1 $y1 $x2 $y2] 0"
  print "      }"
  print "      lappend ::union_nets $name"
  print "      continue"
  print "    }"
  hooked++; next}
{print}
END {if (hooked != 1) print "error {eco_union_probe: restore_guides no longer has the line that the probe changes}"}
' flow/scripts/eco_nets.tcl > "$out/eco_nets_probe.tcl"
awk -v nets="$out/eco_nets_probe.tcl" '
/^source flow\/scripts\/eco_nets.tcl$/ {print "set ::union_nets {}"; print "source " nets; hooked++; next}
/^write_report eco.txt/ {print "lappend lines \"nets on both sets of guides: [llength $::union_nets]\""}
{print}
END {if (hooked != 1) print "error {eco_union_probe: eco.tcl no longer sources eco_nets.tcl}"}
' flow/scripts/eco.tcl > "$out/eco_probe.tcl"
if grep -q "^error {eco_union_probe" "$out/eco_nets_probe.tcl" "$out/eco_probe.tcl"; then
  echo "eco_union_probe: the ECO scripts no longer have the lines that the probe changes"; exit 1
fi
ln -sfn "$flow/route.odb" "$out/route.odb"
cp "$flow/route_in.guide" "$out/route_in.guide"
cp "$flow/reports/route_drc.rpt" "$out/reports/route_drc.rpt"
FLOW_OUT="$out" openroad -no_init -no_splash -exit "$out/eco_probe.tcl" > "$out/logs/eco.log" 2>&1
cp "$out/eco_before.spef" "$out/route_stage.spef"
EXTRACT_DB="$out/eco.odb" FLOW_OUT="$out" openroad -no_init -no_splash -exit flow/scripts/extract.tcl > "$out/logs/probe_extract.log" 2>&1
cat > "$out/eco_probe_sta.tcl" <<'TCL'
source flow/scripts/load_corners.tcl
read_db $out/eco.odb
set ::clock_tree_built 1
read_sdc flow/sdc/ultx_func.sdc
source $rc_script
read_spef -corner ss $out/eco_before.spef
read_spef -corner ff $out/eco_before.spef
unset_case_analysis [get_ports {scan_en test_mode}]
puts "PROBE routed and extracted: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, slew misses [sta::max_slew_violation_count]"
report_checks -path_delay max -corner ss -path_group core_clk -group_path_count 10 -endpoint_path_count 1 -format end
TCL
FLOW_OUT="$out" openroad -no_init -no_splash -exit "$out/eco_probe_sta.tcl" > "$out/eco_probe_sta.log" 2>&1
grep -h "PROBE\|detailed route\|both sets" "$out/eco_probe_sta.log" "$out/reports/eco.txt"
