import argparse
import re

parser = argparse.ArgumentParser(description="Verilog wrappers that give the kit's RVT cell models the LVT and SLVT names")
parser.add_argument("--out", required=True)
parser.add_argument("--skip", action="append", default=[], help="a cell that has a model of its own")
parser.add_argument("models", nargs="+")
args = parser.parse_args()

lines = ["`timescale 1ns/1ps"]
for path in args.models:
    text = open(path).read()
    sequential = "_SEQ_" in path
    for match in re.finditer(r"^module (\w+)_ASAP7_75t_R \(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
        name, ports, body = match.groups()
        ports = [port.strip() for port in ports.split(",")]
        outputs = set()
        for declaration in re.finditer(r"^\s*output ([^;]+);", body, re.M):
            outputs.update(port.strip() for port in declaration.group(1).split(","))
        for flavour in ("L", "SL"):
            cell = f"{name}_ASAP7_75t_{flavour}"
            if cell in args.skip:
                continue
            lines.append(f"module {cell} ({', '.join(ports)});")
            for port in ports:
                lines.append(f"  {'output' if port in outputs else 'input'} {port};")
            connections = []
            for port in ports:
                if port in outputs and sequential:
                    lines.append(f"  wire {port}_model;")
                    lines.append(f"  assign #0.01 {port} = {port}_model;")
                    connections.append(f".{port}({port}_model)")
                else:
                    connections.append(f".{port}({port})")
            lines.append(f"  {name}_ASAP7_75t_R model ({', '.join(connections)});")
            lines.append("endmodule")

with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
