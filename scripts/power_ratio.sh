#!/usr/bin/env bash
set -euo pipefail

export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export TMPDIR=/tmp

database=${1:-${POWER_DB:-build/backend/final.odb}}
netlist=${2:-${POWER_NETLIST:-build/backend/views/hmc_top.v}}
out=${3:-${POWER_DIR:-build/power_ratio}}
limit_pct=${POWER_LIMIT_PCT:-15}
threads=${POWER_THREADS:-4}
scope=${POWER_SCOPE:-power_ratio_dump/bench/dut}
period_ns=13.333
openroad="openroad -no_init -no_splash -exit -threads $threads"
cell_views=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
sram_views=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
srams="sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8"

stop() {
    echo "power ratio: FAIL, $*" >&2
    exit 2
}

# tools and inputs
[ -f design.json ] || stop "run from the project's root"
for tool in verilator yosys openroad timeout awk perl sha256sum; do
    command -v $tool > /dev/null || stop "$tool is not on the PATH"
done
[[ $limit_pct =~ ^[0-9]+([.][0-9]+)?$ ]] || stop "POWER_LIMIT_PCT '$limit_pct' is not a number"
for file in "$database" tb/hmc_tb.sv scripts/power_ratio.sv scripts/power_ratio.tcl \
    $cell_views/lib/sky130_fd_sc_hd__tt_025C_1v80.lib; do
    [ -r "$file" ] || stop "cannot read $file"
done
mkdir -p "$out"
echo "database $database, limit $limit_pct%, output in $out"

# netlist of a database that has none written
if [ "${POWER_NETLIST_FROM_DB:-0}" = 1 ]; then
    netlist=$out/hmc_top.v
    printf 'read_db %s\nwrite_verilog %s\n' "$database" "$netlist" > "$out/write_netlist.tcl"
    timeout 1800 $openroad "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
        || stop "writing the netlist of $database failed, see $out/write_netlist.log"
fi
[ -r "$netlist" ] || stop "cannot read the netlist $netlist"
echo "netlist $netlist"

# nets named like an instance
# OpenROAD can write a net and an instance of the same name, which Verilator refuses. The
# bench reads a copy with such nets renamed, since activity is matched by instance and pin.
models=$out/models
mkdir -p "$models"
sim_netlist=$netlist
clashes=$(awk 'NR == FNR { if (/^ / && $3 ~ /^\(/) instance[$2] = 1; next }
    $1 ~ /^(wire|input|output|inout)$/ { name = $NF; sub(/;$/, "", name); if (name in instance) print $1, name }' \
    "$netlist" "$netlist")
if [ -n "$clashes" ]; then
    for name in $(echo "$clashes" | awk '{ print $2 }'); do
        [[ $name =~ ^[A-Za-z_][A-Za-z0-9_]*$ ]] || stop "$name is both a net and an instance of $netlist"
        grep -q "^ *wire ${name}_net;" "$netlist" && stop "${name}_net is already a net of $netlist"
    done
    echo "$clashes" | grep -qv "^wire " && stop "a port of $netlist has an instance's name"
    sim_netlist=$models/netlist.v
    CLASHES=$(echo "$clashes" | awk '{ print $2 }') perl -pe '
        BEGIN { %clash = map { $_ => 1 } split " ", $ENV{CLASHES} }
        my $head = /^( \S+ \S+ +\()/ ? $1 : "";
        my $tail = substr($_, length $head);
        $tail =~ s/(?<![\w\\\$.\[])(\w+)(?![\w\$])/$clash{$1} ? "$1_net" : $1/ge;
        $_ = $head . $tail;' "$netlist" > "$sim_netlist"
    echo "nets renamed for the bench: $(echo "$clashes" | awk '{ print $2 }' | tr '\n' ' ')"
fi

# cell models
# Verilator leaves out every signal whose name starts with an underscore, and the netlist
# names most instances _NNNNN_, so the build traces them with --trace-underscore. The
# models' own wires are then hidden by pragmas to keep the file to the cells' pins.
yosys -q -l "$models/yosys.log" -p "read_liberty -ignore_miss_func $cell_views/lib/sky130_fd_sc_hd__tt_025C_1v80.lib;
    write_verilog -noattr $models/cells_raw.v" > /dev/null || stop "yosys could not model the cells, see $models/yosys.log"
awk '
/^module / { split($0, head, /[()]/); gsub(/ /, "", head[2]); delete port
             count = split(head[2], names, ","); for (i = 1; i <= count; i++) port[names[i]] = 1 }
/^  (wire|reg) .*;$/ { name = $NF; sub(/;$/, "", name)
                       if (!(name in port)) { print "  /* verilator tracing_off */ " substr($0, 3) " /* verilator tracing_on */"; next } }
{ print }' "$models/cells_raw.v" > "$models/cells.v"

# The kit's SRAM models print every access unless VERBOSE is 0.
for master in $srams; do
    sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$sram_views/verilog/$master.v" > "$models/$master.v"
    grep -q "parameter VERBOSE = 0 ;" "$models/$master.v" || stop "could not quiet $sram_views/verilog/$master.v"
done

# physical cells without pins get empty modules, any other master without a model stops the run
cat "$models/cells.v" $(for master in $srams; do echo "$models/$master.v"; done) scripts/power_ratio.sv \
    | awk '$1 == "module" { name = $2; sub(/[(;].*/, "", name); print name }' | sort -u > "$models/defined.txt"
awk '/^ / && $3 ~ /^\(/ { print $1, ($3 == "();" ? "bare" : "wired") }' "$netlist" | sort -u > "$models/masters.txt"
: > "$models/stubs.v"
for master in $(awk '{ print $1 }' "$models/masters.txt" | sort -u); do
    grep -qx "$master" "$models/defined.txt" && continue
    grep -qx "$master wired" "$models/masters.txt" && stop "no model for $master"
    echo "module $master; endmodule" >> "$models/stubs.v"
done

# gate-level bench
sim=$out/sim
mkdir -p "$sim"
sources="$models/cells.v $models/stubs.v $(for master in $srams; do echo "$models/$master.v"; done) \
    scripts/power_ratio.sv $sim_netlist tb/hmc_tb.sv"
build="verilator --binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT
    --timescale 1ns/1ps --top-module power_ratio_dump -j $threads --Mdir $sim/obj -o bench"
{ echo $build; verilator --version; sha256sum $sources; } > "$sim/inputs.sha.new"
if [ -x "$sim/obj/bench" ] && cmp -s "$sim/inputs.sha.new" "$sim/inputs.sha"; then
    echo "gate-level bench is up to date"
else
    echo "building the gate-level bench"
    rm -f "$sim/inputs.sha"
    start=$SECONDS
    timeout 3600 $build $sources > "$sim/build.log" 2>&1 || stop "the gate-level build failed, see $sim/build.log"
    mv "$sim/inputs.sha.new" "$sim/inputs.sha"
    echo "built in $((SECONDS - start)) s"
fi

bench_passed() {
    grep -qx "BENCH PASS" "$1" && ! grep -q "BENCH FAIL\|%Error\|%Fatal\|Assertion failed" "$1"
}

figure() {
    awk -v key="FIGURE $2" 'index($0, key " ") == 1 { print $3 }' "$1"
}

# activity of one run's window
# The first run finds the window and the second dumps from its start. The dump is cut at
# the window's end with a closing time stamp, and real and string values, which OpenSTA
# cannot parse, are left out.
measure() {
    local test=$1
    local dir=$out/$test
    mkdir -p "$dir"

    timeout 1800 "$sim/obj/bench" +test=$test +period_ns=$period_ns > "$dir/bench.log" 2>&1 \
        || stop "bench run $test crashed or timed out, see $dir/bench.log"
    bench_passed "$dir/bench.log" || stop "bench run $test did not pass on the netlist, see $dir/bench.log"
    local start_ns end_ns
    start_ns=$(figure "$dir/bench.log" ${test}_start_ns)
    end_ns=$(figure "$dir/bench.log" ${test}_end_ns)
    [[ $start_ns =~ ^[0-9.]+$ && $end_ns =~ ^[0-9.]+$ ]] || stop "bench run $test printed no window"

    timeout 1800 "$sim/obj/bench" +test=$test +dump_from_ns=$start_ns +dump_file=$dir/dump.vcd +period_ns=$period_ns \
        > "$dir/dump.log" 2>&1 || stop "dump run $test crashed or timed out, see $dir/dump.log"
    bench_passed "$dir/dump.log" || stop "dump run $test did not pass on the netlist, see $dir/dump.log"
    [ "$(figure "$dir/dump.log" ${test}_start_ns) $(figure "$dir/dump.log" ${test}_end_ns)" = "$start_ns $end_ns" ] \
        || stop "dump run $test moved its window"

    local end_ps
    end_ps=$(awk -v ns=$end_ns 'BEGIN { printf "%d", ns * 1000 + 0.5 }')
    awk -v end=$end_ps '
        body && /^#/ { time = substr($0, 2) + 0; if (time > end) { if (last < end) print "#" end; done = 1; exit } last = time }
        body && /^[rs]/ { next }
        /^\$enddefinitions/ { body = 1 }
        { print }
        END { if (!done) exit 3 }' "$dir/dump.vcd" > "$dir/activity.vcd" || stop "the $test dump ends before $end_ns ns"
    rm "$dir/dump.vcd"
    echo "$test: BENCH PASS twice, window $start_ns to $end_ns ns"

    POWER_DB=$database POWER_VCD=$dir/activity.vcd POWER_SCOPE=$scope POWER_REPORTS=$dir \
        timeout 3600 $openroad scripts/power_ratio.tcl > "$dir/power.log" 2>&1 \
        || { grep "^FAIL" "$dir/power.log" >&2 || true; stop "power of run $test, see $dir/power.log"; }
    grep "^parasitics\|^annotated\|^note\|^power" "$dir/power.log" | sed "s/^/$test: /" || true
    local result
    result=$(awk '$1 == "RESULT" { print $3 }' "$dir/power.log")
    [[ $result =~ ^[0-9.]+$ ]] || stop "no result in $dir/power.log"
    printf -v "${test}_mw" %s "$result"
}

start=$SECONDS
measure idle
measure workload

read -r ratio verdict < <(awk -v idle=$idle_mw -v load=$workload_mw -v limit=$limit_pct 'BEGIN {
    if (load <= 0) exit 1
    ratio = 100 * idle / load
    printf "%.2f %s\n", ratio, ratio <= limit ? "PASS" : "FAIL" }') || stop "the workload's standard-cell power is not positive"
{
    printf "idle standard-cell power %.3f mW\n" $idle_mw
    printf "workload standard-cell power %.3f mW\n" $workload_mw
    echo "idle over workload $ratio%, limit $limit_pct%"
    echo "power ratio: $verdict"
} | tee "$out/power_ratio.txt"
echo "runs and power took $((SECONDS - start)) s"
[ "$verdict" = PASS ] || exit 1
