import argparse
import glob
import gzip
import os
import re
import subprocess

clock_gate = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latch;
  always @*
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

physical = ["TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--yosys", default="yosys")
    arguments = parser.parse_args()

    folder = os.path.dirname(os.path.abspath(arguments.out))
    os.makedirs(folder, exist_ok=True)
    libraries = []
    for threshold in ("RVT", "LVT", "SLVT"):
        for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(glob.glob(f"{arguments.platform}/lib/NLDM/asap7sc7p5t_{family}_{threshold}_TT_nldm_*"))
            if not found:
                raise SystemExit(f"cell models: no {family} {threshold} library under {arguments.platform}")
            libraries.append(found[0])

    gates = []
    script = []
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as file:
            text = file.read()
        gates += re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", text)
        plain = os.path.join(folder, os.path.basename(library).removesuffix(".gz"))
        with open(plain, "w") as file:
            file.write(text)
        script.append(f"read_liberty -ignore_miss_func {plain}")
    script.append(f"write_verilog -noattr {arguments.out}.liberty")
    result = subprocess.run([arguments.yosys, "-q", "-p", "; ".join(script)], capture_output=True, text=True)
    if result.returncode:
        print(result.stdout[-3000:], result.stderr[-3000:])
        raise SystemExit("cell models: reading the Liberty failed")

    with open(f"{arguments.out}.liberty") as file:
        models = file.read()
    for line in script[:-1]:
        os.remove(line.split()[-1])
    os.remove(f"{arguments.out}.liberty")
    defined = set(re.findall(r"^module\s+(\w+)", models, flags=re.M))
    extra = []
    for name in sorted(set(gates)):
        if name not in defined:
            extra.append(clock_gate.format(name=name))
    for suffix in ("R", "L", "SL"):
        for cell in physical:
            name = f"{cell}_ASAP7_75t_{suffix}"
            if name not in defined:
                extra.append(f"module {name};\nendmodule\n")
    if not gates:
        raise SystemExit("cell models: the libraries hold no clock gate")
    with open(arguments.out, "w") as file:
        file.write(models + "\n" + "\n".join(extra))
    print(f"cell models: {len(defined)} from Liberty, {len(set(gates))} clock gates and {len(extra) - len(set(gates))} "
          f"physical cells written here")


if __name__ == "__main__":
    main()
