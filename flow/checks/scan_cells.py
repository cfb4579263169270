# ============================================================================
# scan_cells.py  Cell models from the ASAP7 Liberty functions
# ============================================================================

import glob
import gzip
import os
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

VT_TAGS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', re.M)
PIN_START  = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', re.M)
GROUP      = re.compile(r'^\s*(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', re.M)
ATTRIBUTE  = re.compile(r'^\s*(\w+)\s*:\s*"?([^";\n]*)"?\s*;', re.M)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def liberty_files(vt_tags):
    files = []
    for tag in sorted(vt_tags):
        pattern = os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_*_{VT_TAGS[tag]}_SS_nldm_*.lib*")
        files += sorted(glob.glob(pattern))
    return files


def attributes(text):
    values = {}
    for name, value in ATTRIBUTE.findall(text):
        values.setdefault(name, value.strip())
    return values


def cell_texts(names):
    """Text of every wanted cell, found in the SS Liberty files of its Vt."""
    tags = set()
    for name in names:
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", name)
        if match:
            tags.add(match.group(1))
    found = {}
    for path in liberty_files(tags):
        with open_text(path) as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in CELL_START.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name in names and name not in found:
                end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                found[name] = text[start:end]
    return found


def parse_cell(text):
    """Pins with direction and function, and the ff or latch group."""
    pins = []
    marks = list(PIN_START.finditer(text))
    for index, match in enumerate(marks):
        end = marks[index + 1].start() if index + 1 < len(marks) else len(text)
        body = text[match.end():end]
        # Timing groups follow the pin's own attributes
        body = body.split("timing ()")[0].split("internal_power ()")[0]
        values = attributes(body)
        pins.append((match.group(1), values.get("direction", ""), values.get("function"),
                     values.get("state_function")))
    group = None
    match = GROUP.search(text)
    if match:
        group = (match.group(1), match.group(2), match.group(3), attributes(match.group(4)))
    gating = attributes(text.split("pin (")[0]).get("clock_gating_integrated_cell")
    return pins, group, gating


def expression(function):
    """Liberty Boolean syntax to Verilog."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "1'b1", text)
    text = re.sub(r"\b0\b", "1'b0", text)
    return text


def edge(signal):
    """Event and active test of a one-literal clear or preset."""
    signal = signal.replace(" ", "")
    if re.fullmatch(r"!\w+", signal):
        return f"negedge {signal[1:]}", f"!{signal[1:]}"
    if re.fullmatch(r"\w+", signal):
        return f"posedge {signal}", signal
    raise ValueError(f"clear or preset '{signal}' is not one literal")


def sequential_model(name, pins, group):
    kind, state, state_not, values = group
    inputs = [pin for pin, direction, _, _ in pins if direction == "input"]
    outputs = [(pin, function) for pin, direction, function, _ in pins if direction == "output"]
    lines = [f"module {name} ("]
    lines.append(",\n".join([f"  input  {pin}" for pin in inputs] + [f"  output {pin}" for pin, _ in outputs]))
    lines.append(");")
    lines.append(f"  reg {state};")
    lines.append(f"  wire {state_not} = ~{state};")

    if kind == "ff":
        clock = values["clocked_on"].replace(" ", "")
        if re.fullmatch(r"!\w+", clock):
            events = [f"negedge {clock[1:]}"]
        else:
            events = [f"posedge {clock}"]
        branches = []
        if "clear" in values and "preset" in values:
            clear_event, clear_test = edge(values["clear"])
            preset_event, preset_test = edge(values["preset"])
            events += [clear_event, preset_event]
            both = {"L": "1'b0", "H": "1'b1", "N": state, "T": f"~{state}"}.get(values.get("clear_preset_var1"), "1'bx")
            branches.append(f"if (({clear_test}) && ({preset_test})) {state} <= {both};")
            branches.append(f"else if ({clear_test}) {state} <= 1'b0;")
            branches.append(f"else if ({preset_test}) {state} <= 1'b1;")
        elif "clear" in values:
            clear_event, clear_test = edge(values["clear"])
            events.append(clear_event)
            branches.append(f"if ({clear_test}) {state} <= 1'b0;")
        elif "preset" in values:
            preset_event, preset_test = edge(values["preset"])
            events.append(preset_event)
            branches.append(f"if ({preset_test}) {state} <= 1'b1;")
        next_state = f"{state} <= {expression(values['next_state'])};"
        branches.append(f"else {next_state}" if branches else next_state)
        lines.append(f"  always @({' or '.join(events)}) begin")
        lines += [f"    {branch}" for branch in branches]
        lines.append("  end")
    else:
        enable = expression(values["enable"])
        lines.append("  always @(*) begin")
        lines.append(f"    if ({enable}) {state} = {expression(values['data_in'])};")
        lines.append("  end")

    for pin, function in outputs:
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def clock_gate_model(name, pins):
    names = {pin for pin, _, _, _ in pins}
    if not {"CLK", "ENA", "SE", "GCLK"} <= names:
        raise ValueError(f"{name}: clock gate without CLK, ENA, SE and GCLK")
    return "\n".join([
        f"module {name} (",
        "  input  CLK,",
        "  input  ENA,",
        "  input  SE,",
        "  output GCLK",
        ");",
        "  reg IQ;",
        "  always @(*) begin",
        "    if (!CLK) IQ = ENA | SE;",
        "  end",
        "  assign GCLK = CLK & IQ;",
        "endmodule",
    ])


def combinational_model(name, pins):
    inputs = [pin for pin, direction, _, _ in pins if direction == "input"]
    outputs = [(pin, function) for pin, direction, function, _ in pins if direction == "output"]
    for pin, function in outputs:
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
    ports = [f"  input  {pin}" for pin in inputs] + [f"  output {pin}" for pin, _ in outputs]
    lines = [f"module {name} ("]
    lines.append(",\n".join(ports))
    lines.append(");")
    for pin, function in outputs:
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def physical_only(names):
    """Cells of the LEF that carry no signal pin, such as taps and fillers."""
    empty = set()
    for path in glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*.lef")):
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\w+)\n(.*?)^END \1", text, re.M | re.S):
            if match.group(1) not in names:
                continue
            uses = [re.search(r"USE (\w+)", body) for body in re.findall(r"^\s*PIN \w+\n(.*?)END", match.group(2), re.M | re.S)]
            if all(use and use.group(1) in ("POWER", "GROUND") for use in uses):
                empty.add(match.group(1))
    return empty


def write_models(names, path):
    """Write a model of every named cell; return the names not found."""
    names = set(names)
    texts = cell_texts(names)
    modules = []
    for name in sorted(texts):
        pins, group, gating = parse_cell(texts[name])
        if gating:
            modules.append(clock_gate_model(name, pins))
        elif group:
            modules.append(sequential_model(name, pins, group))
        else:
            modules.append(combinational_model(name, pins))
    missing = names - set(texts)
    empty = physical_only(missing)
    for name in sorted(empty):
        modules.append(f"module {name} ();\nendmodule")
    with open(path, "w") as handle:
        handle.write("\n\n".join(modules) + "\n")
    return sorted(missing - empty)
