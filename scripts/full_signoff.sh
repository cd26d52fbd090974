#!/usr/bin/env bash
# Every check runs even when an earlier one failed. Only a failed build stops the run.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
record=${RECORD:-}
logs=build/full_signoff
mkdir -p "$logs"
start=$SECONDS
summary=()
failed=0

note() {
  summary+=("$(printf '%-36s %s' "$1" "$2")")
}

# build
if ! make -j1 THREADS="$threads" kit backend-band backend-top > "$logs/build.log" 2>&1; then
  tail -30 "$logs/build.log"
  note build "FAIL (see $logs/build.log)"
  failed=1
else
  note build "done in $(( (SECONDS - start) / 60 )) min"

  # sign-off of each configuration, partitions first, each grade of a level from the same layout
  for name in band_correlator band_correlator_160 vendome_corr vendome_corr_160; do
    signoff run "signoff/$name.toml" -j "$threads" ${record:+--record} > "$logs/signoff-$name.log" 2>&1
    status=$?
    verdict=$(grep -E '^SIGNOFF ' "$logs/signoff-$name.log" | tail -1 | cut -d' ' -f1-2)
    if [ "$status" -ne 0 ] || [ -z "$verdict" ]; then
      failed=1
    fi
    note "sign-off $name" "${verdict:-no verdict} (exit $status)"
  done

  # own checks
  checks=(
    "flat timing, standard grade:check-flat-timing GRADE=standard"
    "flat timing, fast grade:check-flat-timing GRADE=fast"
    "floorplan and scan, partition:check-floorplan-band"
    "floorplan and scan, top:check-floorplan-top"
    "scan shift, partition:check-scan-band"
    "scan shift, top:check-scan-top"
    "scan shift, final partition:check-scan-band-final"
    "scan shift, final top:check-scan-top-final"
    "reset, RTL:check-reset-rtl"
    "reset, netlists:check-reset-netlist"
    "reset, final netlists:check-reset-final"
    "hold buffers, partition:check-hold-buffers LEVEL=band_correlator"
    "hold buffers, top:check-hold-buffers LEVEL=vendome_corr"
    "removed cells:check-removed"
    "shift clock skew, standard:shift-clock-skew-case shift-clock-skew GRADE=standard"
    "shift clock skew, fast:shift-clock-skew-case shift-clock-skew GRADE=fast"
    "strict antenna deck:check-antenna-strict"
    "load marks of the channel state:check-load-marks"
    "record numbers, unit bench:check-record-numbers"
    "estimator load, both grades:check-estimator-load"
    "narrow tap spacing:check-narrow-spacing"
    "register reads:check-register-reads"
    "power breakdown, each grade:power-breakdown"
  )
  for entry in "${checks[@]}"; do
    name=${entry%%:*}
    target=${entry#*:}
    log="$logs/$(echo "${target%% *}-${target##*=}" | tr -c 'a-z0-9_\n-' '-').log"
    if make -j1 THREADS="$threads" $target > "$log" 2>&1; then
      note "$name" pass
    else
      note "$name" "FAIL (see $log)"
      failed=1
    fi
  done
fi

echo
printf '%s\n' "${summary[@]}"
echo "full sign-off: $(( (SECONDS - start) / 60 )) min, $threads threads, commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD || echo ' with local changes')"
exit $failed
