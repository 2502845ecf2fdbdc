#!/usr/bin/env bash
# ====================================================================
# run.sh   Builds the rxw testbench and runs every bench run
# ====================================================================
#
# Usage: tb/run.sh [NAME ...]   (names as in +test=NAME; default: all runs)
# The build folder is build/tb unless TB_BUILD names another.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=${TB_BUILD:-$root/build/tb}
mkdir -p "$out"
cd "$root" || exit 1

# ------------------------------------------------------------------
# Files, runs and clock from design.json
# ------------------------------------------------------------------

python3 - "$out" <<'EOF'
import glob, json, sys
design = json.load(open("design.json"))
bench = design["bench"]
with open(sys.argv[1] + "/files.f", "w") as handle:
    for name in design["files"] + sorted(glob.glob("models/*.v")) + bench["files"]:
        handle.write(name + "\n")
with open(sys.argv[1] + "/runs.txt", "w") as handle:
    for entry in bench["plusargs"]:
        handle.write(entry + "\n")
with open(sys.argv[1] + "/setup.txt", "w") as handle:
    handle.write("%s %s\n" % (bench["top"], design["clocks"][0]["period_ns"]))
EOF
read -r top period < "$out/setup.txt"
mapfile -t runs < "$out/runs.txt"
if [ $# -gt 0 ]; then
    wanted=("$@")
    selected=()
    for run in "${runs[@]}"; do
        for name in "${wanted[@]}"; do
            [[ " $run " == *" +test=$name "* ]] && selected+=("$run")
        done
    done
    runs=("${selected[@]}")
fi

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

echo "building $top"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
        --output-groups 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        -Mdir "$out/obj" -o "$top" -f "$out/files.f" > "$out/build.log" 2>&1; then
    echo "build failed, see ${out#"$root"/}/build.log"
    grep -m 20 "%Error" "$out/build.log"
    exit 1
fi

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

failed=0
total=0
printf "%-36s %8s  %s\n" "run" "seconds" "result"
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$out/$(echo "$name" | tr '=,' '__').log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$out/obj/$top" $run "+period_ns=$period" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)

    # the simulator's own closing report is not part of the verdict
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        result="PASS"
    else
        result="FAIL (see ${log#"$root"/})"
        failed=$((failed + 1))
    fi
    printf "%-36s %8.2f  %s\n" "$name" "$seconds" "$result"
    grep "^FIGURE" "$log" | sed 's/^/    /'
done
printf "%-36s %8.2f  %d of %d runs failed\n" "total" "$total" "$failed" "${#runs[@]}"
[ $failed -eq 0 ]
