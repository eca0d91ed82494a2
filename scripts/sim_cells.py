#!/usr/bin/env python3
# Simulation models of the ASAP7 cells
import argparse
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVORS = ["R", "L", "SL"]


def kit_file(group):
    folder = os.path.join(KIT, "verilog", "stdcell")
    names = sorted(name for name in os.listdir(folder) if name.startswith(f"asap7sc7p5t_{group}_RVT_"))
    if len(names) != 1:
        sys.exit(f"sim_cells: expected one RVT model file for {group} in {folder}, found {names}")
    return os.path.join(folder, names[0])


# Plain always blocks for the sequential cells, which Verilator cannot take
# as UDP tables
def behavioural(name, ports):
    family = re.match(r"[A-Z]+", name).group(0)
    body = {
        "DFFHQN": "    always @(posedge CLK) QN <= ~D;",
        "DFFHQ": "    always @(posedge CLK) Q <= D;",
        "DFFLQN": "    always @(negedge CLK) QN <= ~D;",
        "DFFLQ": "    always @(negedge CLK) Q <= D;",
        "SDFH": "    always @(posedge CLK) QN <= ~(SE ? SI : D);",
        "SDFL": "    always @(negedge CLK) QN <= ~(SE ? SI : D);",
        "DHL": "    always @(*) if (CLK) Q = D;",
        "DLL": "    always @(*) if (!CLK) Q = D;",
        "ICG": "    reg open;\n    always @(*) if (!CLK) open = ENA | SE;\n    assign GCLK = CLK & open;",
        "DFFASRHQN": (
            "    always @(posedge CLK or negedge RESETN or negedge SETN)\n"
            "        if (!SETN) QN <= 1'b0;\n"
            "        else if (!RESETN) QN <= 1'b1;\n"
            "        else QN <= ~D;"
        ),
    }.get(family)
    if body is None:
        sys.exit(f"sim_cells: no behavioural model for {name}")
    lines = [f"module {name} ({', '.join(port for port, _ in ports)});"]
    for port, direction in ports:
        kind = "output reg" if direction == "output" and family != "ICG" else direction
        lines.append(f"    {kind} {port};")
    lines.append(body)
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def port_directions(text):
    ports = []
    for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", text, re.M):
        for port in names.split(","):
            ports.append((port.strip(), direction))
    return ports


def convert(text, style):
    # Drop the timing blocks, which Icarus cannot parse in full. The
    # delayed copies of the inputs that $setuphold drove become plain
    # assignments.
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    out = []
    for chunk in re.split(r"(?=^module\s)|(?=^primitive\s)|(?=^`ifdef\s)", text, flags=re.M):
        module = re.match(r"module\s+(\w+)", chunk)
        if chunk.startswith("primitive") or chunk.startswith("`ifdef"):
            if style == "udp":
                out.append(chunk)
            continue
        if not module:
            out.append(chunk)
            continue
        head, tail = chunk.split("endmodule", 1)
        ports = port_directions(head)
        if style == "verilator" and "altos_" in head:
            out.append(behavioural(module.group(1), ports) + tail)
            continue
        assigns = [f"\tassign delayed_{port} = {port};\n" for port, direction in ports
                   if direction == "input" and re.search(rf"\bdelayed_{port}\b", head)]
        out.append(head + "".join(assigns) + "endmodule" + tail)
    return "".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--style", choices=["udp", "verilator"], required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Convert the RVT files once, then rename for each flavor
    converted = [convert(open(kit_file(group)).read(), args.style) for group in GROUPS]
    converted.append(open(os.path.join(KIT, "verilog", "stdcell", "empty.v")).read())
    with open(args.out, "w") as handle:
        for flavor in FLAVORS:
            for text in converted:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
                handle.write("\n")

    # Strip the SRAM model's timing block for the same reason
    ram = open(os.path.join(KIT, "verilog", "fakeram_256x64.v")).read()
    ram = re.sub(r"\bspecify\b.*?\bendspecify\b", "", ram, flags=re.S)
    with open(os.path.join(os.path.dirname(args.out), "fakeram_256x64.v"), "w") as handle:
        handle.write(ram)

    print(f"sim_cells: wrote {args.out} ({args.style}) for flavors {', '.join(FLAVORS)}")


if __name__ == "__main__":
    main()
