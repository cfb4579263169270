# ============================================================================
# ir_activity.py  Toggle rates of the power workload for the IR map
# ============================================================================
#
# Usage: python3 flow/checks/ir_activity.py OUT_DIR

import json
import os
import subprocess
import sys

root = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
out_dir = os.path.abspath(sys.argv[1])
os.makedirs(out_dir, exist_ok=True)

design = json.load(open(os.path.join(root, "designs", "vpa_array.json")))
period_ns = design["clocks"][0]["period_ns"]
dut = design["bench"]["top"] + ".dut"
vcd_path = os.path.join(out_dir, "workload.vcd")


def fail(message):
    print("ir_activity: ERROR " + message)
    sys.exit(2)


# ============================================================================
# Traced bench
# ============================================================================

# The trace starts when the sequencer starts, so that the file holds the
# sustained run and little else.
trace_top = os.path.join(out_dir, "ir_trace.sv")
with open(trace_top, "w") as channel:
    channel.write("module ir_trace;\n"
                  "  initial begin\n"
                  "    $dumpfile(\"%s\");\n"
                  "    wait (%s.u_sequencer.running === 1'b1);\n"
                  "    $dumpvars(0, %s);\n"
                  "  end\n"
                  "endmodule\n" % (vcd_path, dut, dut))

sources = design["files"] + design["bench"]["files"]
sources += ["tb/models/fakeram_256x64.sv", "tb/models/icg_cell.sv"]
object_dir = os.path.join(out_dir, "obj")
binary = os.path.join(object_dir, "Vir_bench")

newest = max(os.path.getmtime(os.path.join(root, name)) for name in sources)
if not os.path.exists(binary) or os.path.getmtime(binary) < newest:
    # The build takes several minutes, so it runs on two jobs and without
    # C++ optimization, which the short run does not need.
    command = ["verilator", "--binary", "--timing", "--trace", "-j", "2",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-MULTITOP",
               "--prefix", "Vir_bench", "--Mdir", object_dir,
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    with open(os.path.join(out_dir, "build.log"), "w") as log:
        status = subprocess.call(command + sources + [trace_top], cwd=root,
                                 stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        fail("bench build failed, see %s/build.log" % out_dir)

if os.path.exists(vcd_path):
    os.remove(vcd_path)
run = subprocess.run([binary, "+test=workload", "+period_ns=%g" % period_ns],
                     cwd=root, capture_output=True, text=True)
with open(os.path.join(out_dir, "run.log"), "w") as log:
    log.write(run.stdout + run.stderr)
lines = [line for line in run.stdout.splitlines() if line.strip()]
verdicts = [line for line in lines if line.startswith("BENCH")]
if run.returncode != 0 or not verdicts or verdicts[-1] != "BENCH PASS":
    fail("workload run did not pass, see %s/run.log" % out_dir)
if not os.path.exists(vcd_path):
    fail("workload run wrote no trace")

# ============================================================================
# Trace
# ============================================================================

# Signals by identifier code. Verilator gives connected signals one code.
names = {}
widths = {}
scope = []
units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
time_unit_ns = None
channel = open(vcd_path)
for line in channel:
    words = line.split()
    if not words:
        continue
    if words[0] == "$timescale":
        text = "".join(words[1:-1])
        number = text.rstrip("fpnums")
        time_unit_ns = float(number) * units[text[len(number):]]
    elif words[0] == "$scope":
        scope.append(words[2])
    elif words[0] == "$upscope":
        scope.pop()
    elif words[0] == "$var":
        code = words[3]
        path = ".".join(scope + [words[4]])
        low = 0
        vector = len(words) > 6 and words[5].startswith("[")
        if vector:
            left, right = words[5][1:-1].split(":")
            low = min(int(left), int(right))
        names.setdefault(code, []).append((path, vector, low))
        widths[code] = int(words[2])
    elif words[0] == "$enddefinitions":
        break

running_code = None
for code, entries in names.items():
    for path, vector, low in entries:
        if path == dut + ".u_sequencer.running":
            running_code = code
if running_code is None or time_unit_ns is None:
    fail("trace holds no time scale or sequencer run flag")

# Toggles of every bit from the first dump to the end of the run. The run
# is counted in clk periods of time, because Verilator leaves the bench's
# clk out of the trace.
values = {}
toggles = {code: [0] * widths[code] for code in widths}
start_time = None
end_time = None
now = 0
started = False
for line in channel:
    head = line[0]
    if head == "#":
        now = int(line[1:])
        if start_time is None:
            start_time = now
        continue
    if head == "b":
        text, code = line[1:].split()
        value = int(text.replace("x", "0").replace("z", "0"), 2)
    elif head in "01xz":
        code = line[1:].strip()
        value = 1 if head == "1" else 0
    else:
        continue
    if code == running_code:
        if value == 1:
            started = True
        elif started:
            end_time = now
            break
    if code in values:
        changed = values[code] ^ value
        counts = toggles[code]
        while changed:
            bit = changed & -changed
            counts[bit.bit_length() - 1] += 1
            changed ^= bit
    values[code] = value
channel.close()
if end_time is None:
    fail("the run did not end within the trace")
cycles = (end_time - start_time) * time_unit_ns / period_ns
if cycles < 100:
    fail("run window of %d cycles is too short" % cycles)

# ============================================================================
# Rates
# ============================================================================

# One line a bit, as toggles a clk cycle. The tile's rates are the mean of
# the eight copies. The top keeps its own logic and the tiles' ports.
tile_sums = {}
top_rates = {}
prefix = dut + "."
for code, entries in names.items():
    counts = toggles[code]
    for path, vector, low in entries:
        if not path.startswith(prefix):
            continue
        local = path[len(prefix):]
        for index, count in enumerate(counts):
            bit = "%s[%d]" % (local, low + index) if vector else local
            rate = count / cycles
            parts = bit.split(".", 1)
            if parts[0].startswith("u_tile_") and len(parts) == 2:
                tile_sums[parts[1]] = tile_sums.get(parts[1], 0.0) + rate
                if "." in parts[1]:
                    continue
            top_rates[bit] = rate

copies = 8
for name, rates in (("vpa_tile", {key: value / copies for key, value in tile_sums.items()}),
                    ("vpa_array", top_rates)):
    with open(os.path.join(out_dir, name + ".tsv"), "w") as table:
        table.write("# toggles a clk cycle, workload run, %.0f cycles from START to HALT\n" % cycles)
        for key in sorted(rates):
            table.write("%s\t%.5f\n" % (key, rates[key]))
    mean = sum(rates.values()) / max(1, len(rates))
    print("ir_activity: %s, %d bits, mean %.4f toggles a cycle over %.0f cycles"
          % (name, len(rates), mean, cycles))
