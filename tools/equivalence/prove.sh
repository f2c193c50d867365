#!/usr/bin/env bash
# Proves one level's placed netlist equal to its RTL with gatesyn ref and eqcheck
set -euo pipefail

: "${TOP:?}" "${LEVEL_BUILD:?}" "${DATABASE:?}" "${WORK:?}"
MACROS=${MACROS:-}
BLACKBOXES=${BLACKBOXES:-}
THREADS=${THREADS:-4}
WALL_S=${WALL_S:-540}
SCAN_OUTPUT=scan_out
here=$(cd "$(dirname "$0")" && pwd)
started=$(date +%s)

fail() {
  echo "equivalence $TOP: FAIL after $(($(date +%s) - started)) s: $*" >&2
  exit 1
}

# eqcheck refuses a path through a symbolic link, and build/ is often one.
mkdir -p "$WORK"
WORK=$(cd "$WORK" && pwd -P)

# Level inputs
for file in "$DATABASE" synth.sum synth_stages/hints.lec; do
  [ -e "$LEVEL_BUILD/$file" ] || fail "$LEVEL_BUILD/$file is missing (the level has not been placed)"
done

# Snapshot
# The flow may rewrite the level's build folder during the proof, so the
# database, the synthesis stamp, the stages and the macro views are copied first.
rm -rf "$WORK"
mkdir -p "$WORK/in"
cp "$LEVEL_BUILD/$DATABASE" "$LEVEL_BUILD/synth.sum" "$WORK/in/"
cp -r "$LEVEL_BUILD/synth_stages" "$WORK/in/stages"
macro_views=()
for macro in $MACROS; do
  if [ -f "$macro" ]; then
    cp "$macro" "$WORK/in/"
    macro_views+=("$WORK/in/$(basename "$macro")")
  else
    macro_views+=("$macro")
  fi
done
mapfile -t liberty < <(tclsh "$here/liberty.tcl" "${macro_views[@]}")
[ "${#liberty[@]}" -gt 0 ] || fail "the Liberty list of flow/common/platform.tcl could not be read"

# RTL that synthesis read
# The synthesis stamp lists every source with its checksum. A source that
# has changed since means the database is stale, which would show up as a
# difference, so it is reported as such instead.
grep -E '^[0-9a-f]{64}  rtl/' "$WORK/in/synth.sum" > "$WORK/in/rtl.sum" \
  || fail "$LEVEL_BUILD/synth.sum lists no RTL"
mapfile -t sources < <(awk '{print $2}' "$WORK/in/rtl.sum")
changed=$(sha256sum --check --quiet "$WORK/in/rtl.sum" 2>/dev/null | sed -n 's/: FAILED.*//p' | paste -sd ' ' || true)
if [ -n "$changed" ]; then
  fail "the RTL has changed since $TOP was synthesized, rerun its flow ($changed)"
fi

# Reference
ref_options=()
for lib in "${liberty[@]}"; do
  ref_options+=(--lib "$lib")
done
for box in $BLACKBOXES; do
  ref_options+=(--blackbox "$box")
done
gatesyn ref --top "$TOP" "${ref_options[@]}" --remove-port "$SCAN_OUTPUT" --threads "$THREADS" \
  --findings "$WORK/in/ref.findings" -o "$WORK/in/ref.v" "${sources[@]}" > "$WORK/ref.log" 2>&1 \
  || { tail -20 "$WORK/ref.log"; fail "the reference was not written"; }

# Placed netlist
DATABASE="$WORK/in/$DATABASE" NETLIST="$WORK/in/placed.v" COMPARED_NETLIST="$WORK/in/placed_compared.v" \
  SCAN_OUTPUT="$SCAN_OUTPUT" laypnr -no_splash -threads "$THREADS" -exit "$here/write_netlist.tcl" \
  > "$WORK/netlist.log" 2>&1 \
  || { tail -20 "$WORK/netlist.log"; fail "the placed netlist was not written"; }

# Job
liberty_list=$(printf '%s, ' "${liberty[@]}")
sed -e "s|@LIBERTY_FILES@|${liberty_list%, }|" -e "s|@THREADS@|$THREADS|" -e "s|@WALL_S@|$WALL_S|" \
  "$here/$TOP.yaml" > "$WORK/job.yaml"

# Proof
# eqcheck wants its inputs one folder below the one it runs in. The outer
# time-out only catches a run that overshoots its own budget.
cd "$WORK"
status=0
timeout $((WALL_S + 60)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
elapsed=$(($(date +%s) - started))
verdict=$(grep -o 'Verdict: .*' eqcheck.out | tail -1 || true)
echo "$verdict" > result.txt
echo "wall $elapsed s, exit $status" >> result.txt

if [ "$status" -eq 0 ]; then
  echo "equivalence $TOP: PASS in $elapsed s"
  echo "  $verdict"
  python3 -c 'import json, sys; counted = json.load(open(sys.argv[1]))["counted"]; print(
    "  registers %d (netlist %d), outputs %d, box pins %d" % (*counted["stores"],
    counted["outputs_compared"], counted["box_pins_compared"]))' report.json || true
  exit 0
fi

if [ "$status" -eq 1 ]; then
  grep -E 'Found difference for|suspect:' eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] /  /' | head -8 >&2 || true
fi
if [ "$status" -eq 124 ]; then
  fail "no answer within $((WALL_S + 60)) s (budget $WALL_S s)"
fi
# A ladder of hints that stopped early often names the real cause of a
# search that then ran out of time.
python3 -c 'import json, sys; hints = json.load(open(sys.argv[1])).get("hints") or ""
if hints and "served" not in hints: print("  hints:", hints)' report.json >&2 2>/dev/null || true
fail "exit $status, ${verdict:-no verdict (see $WORK/eqcheck.out)}"
