import argparse
import os
import pathlib
import re
import sys

# The kit ships Verilog models of its RVT cells only. The LVT and SLVT cells
# have the same function, so each is simulated as a wrapper around the RVT
# model of the same name.
THRESHOLDS = ("L", "SL")
MODEL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")


def model_folder():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SystemExit("FLOW_HOME is not set, so the kit's cell models cannot be found")
    return pathlib.Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"


def read_modules(path):
    """Port names and directions of every module in a model file."""
    modules = {}
    text = re.sub(r"//[^\n]*", "", path.read_text())
    for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)\bendmodule\b", text, flags=re.S):
        name, _, port_list, body = match.groups()
        ports = [port.strip() for port in (port_list or "").split(",") if port.strip()]
        directions = {}
        for direction, names in re.findall(r"\b(input|output|inout)\b([^;]*);", body):
            for port in names.split(","):
                directions[port.strip()] = direction
        missing = [port for port in ports if port not in directions]
        if missing:
            raise SystemExit(f"{path}: module {name} declares no direction for {missing}")
        modules[name] = [(port, directions[port]) for port in ports]
    return modules


def wrappers(modules):
    lines = ["`timescale 1ns/10ps", ""]
    for name, ports in sorted(modules.items()):
        if not name.endswith("_ASAP7_75t_R"):
            continue
        stem = name[: -len("R")]
        for threshold in THRESHOLDS:
            header = ", ".join(port for port, _ in ports)
            lines.append(f"module {stem}{threshold} ({header});")
            for port, direction in ports:
                lines.append(f"  {direction} {port};")
            connections = ", ".join(f".{port}({port})" for port, _ in ports)
            lines.append(f"  {name} rvt ({connections});")
            lines.append("endmodule")
            lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="List the kit's cell models and write the threshold wrappers.")
    parser.add_argument("wrapper_file", help="where the wrappers of the LVT and SLVT cells are written")
    arguments = parser.parse_args()

    folder = model_folder()
    modules = {}
    files = []
    for name in MODEL_FILES:
        path = folder / name
        if not path.is_file():
            raise SystemExit(f"the kit's cell model {path} is missing")
        modules.update(read_modules(path))
        files.append(str(path))
    if len(modules) < 200:
        raise SystemExit(f"only {len(modules)} cell models were read from {folder}")

    output = pathlib.Path(arguments.wrapper_file)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(wrappers(modules))
    print("\n".join(files + [str(output)]))


if __name__ == "__main__":
    sys.exit(main())
