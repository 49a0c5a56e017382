#!/usr/bin/env bash
# Probe: the ECO stage with the route stage's wires kept on every net that its repair did not
# touch, as the last round does, in place of routing the whole design again. Builds a copy of
# flow/scripts/eco.tcl in which only the touched nets lose their wires and the global route of
# the whole design runs plain (no resistance weighing or critical share, as in the last round,
# whose global route with kept wires runs so), routes, extracts and reports setup, hold and slew
# on the extraction.
# usage: runs/probes/eco_keep_wires_probe.sh BUILD_FLOW_DIR OUT_DIR   (from the repository's root)
# BUILD_FLOW_DIR holds route.odb and eco_before.spef of a finished ECO stage. The repair runs on
# 6 threads; the detailed route and the extraction run on the flow's pinned count.
set -euo pipefail
flow=$(realpath "$1")
out=$(realpath -m "$2")
mkdir -p "$out/logs"
awk '
/^source flow\/scripts\/load_corners.tcl/ {print; print "set_thread_count 6"; next}
/^exec openroad -no_init -no_splash -exit flow\/scripts\/extract.tcl/ {print "# extraction reused"; next}
/^write_db \$out\/eco_start.odb/ {next}
/^  if \{\$eco_keep_clock_wires && \[\$net getSigType\] eq "CLOCK"/ {print "  if {![dict exists $touched [$net getName]]} {"; hooked++; next}
/^  -critical_nets_percentage \$eco_critical_nets_percentage/ {print "  -congestion_report_file $out/reports/eco_congestion.rpt -verbose"; hooked++; skip=1; next}
skip && /-congestion_report_file/ {skip=0; next}
{print}
END {
 print "set ::env(EXTRACT_DB) $out/eco.odb"
 print "exec openroad -no_init -no_splash -exit flow/scripts/extract.tcl >& $out/logs/probe_extract.log"
 if (hooked != 2) print "error {eco_keep_wires_probe: flow/scripts/eco.tcl no longer has the lines that the probe changes}"
}' flow/scripts/eco.tcl > "$out/eco_probe.tcl"
grep -q "^error {eco_keep_wires_probe" "$out/eco_probe.tcl" && { echo "eco_keep_wires_probe: flow/scripts/eco.tcl no longer has the lines that the probe changes"; exit 1; }
# the timing of the routed result is read in a session of its own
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
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -format end
TCL
ln -sfn "$flow/route.odb" "$out/route.odb"
cp "$flow/eco_before.spef" "$out/eco_before.spef"
FLOW_OUT="$out" openroad -no_init -no_splash -exit "$out/eco_probe.tcl" > "$out/eco_probe.log" 2>&1
FLOW_OUT="$out" openroad -no_init -no_splash -exit "$out/eco_probe_sta.tcl" > "$out/eco_probe_sta.log" 2>&1
grep -h "PROBE\|detailed route\|violations" "$out/eco_probe_sta.log" "$out/reports/eco.txt"
