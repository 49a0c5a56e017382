#!/usr/bin/env bash
# Probe: does the ECO's M6 adjustment push the critical nets off M6 and M7 in its global route
# of the whole design? Builds a copy of flow/scripts/eco.tcl that stops after that global route,
# and runs it twice on a routed build: with the stage's adjustments (M6 0.32) and with M6 at the
# route stage's 0.15. Each reports setup, hold and slew on global-route parasitics, the overflow,
# the worst endpoints and the guide length by layer of the nets on the 200 worst setup paths.
# usage: runs/probes/eco_m6_probe.sh BUILD_FLOW_DIR OUT_DIR   (from the repository's root)
# BUILD_FLOW_DIR holds route.odb and eco_before.spef of a finished ECO stage; 3 threads a run.
set -euo pipefail
flow=$(realpath "$1")
out=$(realpath -m "$2")
mkdir -p "$out"
awk '
/^source flow\/scripts\/load_corners.tcl/ {print; print "set_thread_count 3"; next}
/^exec openroad -no_init -no_splash -exit flow\/scripts\/extract.tcl/ {print "# extraction reused"; next}
/^write_db \$out\/eco_start.odb/ {next}
/^foreach \{layer adjustment\} \$eco_layer_adjustments/ {print "dict set eco_layer_adjustments M6 $::env(M6_ADJUSTMENT)"; hooked++}
/^# the router runs on the technology without V9/ {stop=1}
!stop {print}
END {
 print "puts \"PROBE M6 $::env(M6_ADJUSTMENT): overflow $overflow tracks in $congested cells\""
 print "estimate_parasitics -global_routing"
 print "puts \"PROBE M6 $::env(M6_ADJUSTMENT) after GR: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] slew [sta::max_slew_violation_count] hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]\""
 print "report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -format end"
 print "set critical {}"
 print "foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 200 -endpoint_path_count 1 -slack_max 0] { foreach pin [[$path_end path] pins] { if {![catch {get_full_name [get_nets -of_objects $pin]} name] && $name ne \"\"} { dict set critical $name 1 } } }"
 print "set per {}"
 print "foreach name [dict keys $critical] { set net [$block findNet $name]; if {$net eq \"NULL\"} continue; foreach guide [$net getGuides] { set box [$guide getBox]; dict incr per [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}] } }"
 print "set total 0; dict for {layer length} $per { incr total $length }"
 print "set shares {}; foreach layer [lsort [dict keys $per]] { lappend shares \"$layer [format %.1f [expr {100.0 * [dict get $per $layer] / max($total, 1)}]]%\" }"
 print "puts \"PROBE M6 $::env(M6_ADJUSTMENT) guides of [dict size $critical] nets on failing paths: [join $shares {, }]\""
 if (hooked != 1) print "error {eco_m6_probe: flow/scripts/eco.tcl no longer has the adjustment loop that the probe changes}"
}' flow/scripts/eco.tcl > "$out/eco_probe.tcl"
grep -q "^error {eco_m6_probe" "$out/eco_probe.tcl" && { echo "eco_m6_probe: flow/scripts/eco.tcl no longer has the adjustment loop that the probe changes"; exit 1; }
for adjustment in 0.32 0.15; do
  mkdir -p "$out/m6_$adjustment/reports" "$out/m6_$adjustment/logs"
  ln -sfn "$flow/route.odb" "$out/m6_$adjustment/route.odb"
  ln -sfn "$flow/eco_before.spef" "$out/m6_$adjustment/eco_before.spef"
  FLOW_OUT="$out/m6_$adjustment" M6_ADJUSTMENT=$adjustment openroad -no_init -no_splash -exit "$out/eco_probe.tcl" > "$out/m6_$adjustment.log" 2>&1 &
done
wait
grep -H PROBE "$out"/m6_0.32.log "$out"/m6_0.15.log
