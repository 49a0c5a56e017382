#!/usr/bin/env bash
# Probe: does the ranking of critical nets at the ECO's global route depend on the parasitics
# loaded at that moment? Builds a copy of flow/scripts/eco.tcl that stops after its global route
# of the whole design, and runs it twice on a routed build: once as the stage does (the route
# stage's extraction loaded) and once with the placement estimate put in before the global route
# (FIX=1). Each reports setup, hold and slew on global-route parasitics, the worst paths and the
# guides by layer of three nets of the IFFT write decode.
# usage: runs/probes/eco_rank_probe.sh BUILD_FLOW_DIR OUT_DIR   (from the repository's root)
# BUILD_FLOW_DIR holds route.odb and eco_before.spef of a finished ECO stage; 3 threads a run.
set -euo pipefail
flow=$(realpath "$1")
out=$(realpath -m "$2")
mkdir -p "$out"
awk '
/^source flow\/scripts\/load_corners.tcl/ {print; print "set_thread_count 3"; next}
/^exec openroad -no_init -no_splash -exit flow\/scripts\/extract.tcl/ {print "# extraction reused"; next}
/^write_db \$out\/eco_start.odb/ {next}
/^file delete \$out\/reports\/eco_congestion.rpt/ {print "if {$::env(FIX)} { estimate_parasitics -placement }"; print "puts \"PROBE before GR: setup [sta::worst_slack_cmd max] tns [sta::total_negative_slack_cmd max]\""}
/^# the router runs on the technology without V9/ {stop=1}
!stop {print}
END {
 print "estimate_parasitics -global_routing"
 print "puts \"PROBE after GR: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] slew [sta::max_slew_violation_count] hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]\""
 print "report_checks -path_delay max -corner ss -to u_ifft_bank4.u_macro/wd_in\\[19\\] -fields {cap slew} -digits 1"
 print "report_checks -path_delay max -corner ss -group_path_count 5 -endpoint_path_count 1 -format end"
 print "foreach n {net14730 _000851_ net14737} { set net [$block findNet $n]; set per {}; foreach g [$net getGuides] { set b [$g getBox]; dict incr per [[$g getLayer] getName] [expr {max([$b dx],[$b dy])}] }; puts \"PROBE guides $n: $per\" }"
}' flow/scripts/eco.tcl > "$out/eco_probe.tcl"
grep -q "PROBE before GR" "$out/eco_probe.tcl" || { echo "eco_rank_probe: flow/scripts/eco.tcl no longer has the global route line that the probe hooks"; exit 1; }
for variant in ctl fix; do
  mkdir -p "$out/$variant"
  ln -sfn "$flow/route.odb" "$out/$variant/route.odb"
  ln -sfn "$flow/eco_before.spef" "$out/$variant/eco_before.spef"
  fix=0; [ "$variant" = fix ] && fix=1
  FLOW_OUT="$out/$variant" FIX=$fix openroad -no_init -no_splash -exit "$out/eco_probe.tcl" > "$out/$variant.log" 2>&1 &
done
wait
grep -H PROBE "$out"/ctl.log "$out"/fix.log
