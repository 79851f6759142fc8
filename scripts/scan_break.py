import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--skip", type=int, default=1000, help="the flop of that index in the file is skipped")
    arguments = parser.parse_args()

    with open(arguments.netlist) as file:
        text = file.read()
    flops = list(re.finditer(r"SDFHx\d_ASAP7_75t_\w+ (\S+)\s+\(([^;]*)\);", text))
    scan_input = {}
    output_of = {}
    for flop in flops:
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", flop.group(2)))
        scan_input[flop.group(1)] = pins.get("SI", "").strip()
        output_of[pins.get("QN", "").strip()] = flop.group(1)

    # the first flop from `skip` on whose scan input comes straight from another flop
    for flop in flops[arguments.skip:]:
        name = flop.group(1)
        previous = output_of.get(scan_input[name])
        if previous is None:
            continue
        start, end = flop.span(2)
        body = re.sub(r"\.SI\([^()]*\)", f".SI({scan_input[previous]})", flop.group(2))
        text = text[:start] + body + text[end:]
        with open(arguments.out, "w") as file:
            file.write(text)
        print(f"scan break: {name} now takes its scan input from {scan_input[previous]}, skipping {previous}")
        return
    raise SystemExit("scan break: no flop takes its scan input straight from another")


if __name__ == "__main__":
    main()
