import argparse
import glob
import os
import re
import subprocess
import tempfile

GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
THRESHOLDS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="the kit's NLDM folder")
    parser.add_argument("--models", required=True, help="the project's cell models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    libraries = []
    for vt in THRESHOLDS:
        for group in GROUPS:
            libraries += sorted(glob.glob(f"{args.liberty}/asap7sc7p5t_{group}_{vt}VT_SS_nldm_2*.lib*"))

    # FUNCTIONS FROM LIBERTY
    with tempfile.TemporaryDirectory() as folder:
        raw = os.path.join(folder, "cells.v")
        script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}; " for path in libraries)
        subprocess.run(["yosys", "-q", "-p", f"{script}write_verilog -noattr {raw}"], check=True)
        text = open(raw).read()

    # PROJECT MODELS
    # The clock gate has no function in Liberty, so the project's model stands in. The
    # asynchronous flop takes the project's model too, as in the RTL, in every threshold.
    modules = re.findall(r"(module\s+(\w+)\(.*?endmodule\n)", text, re.S)
    kept = [body for body, name in modules if not name.startswith(("ICG", "DFFASRHQN"))]
    for vt in THRESHOLDS[1:]:
        kept.append(
            f"module DFFASRHQNx1_ASAP7_75t_{vt}(output QN, input D, input RESETN, input SETN, input CLK);\n"
            "  DFFASRHQNx1_ASAP7_75t_R flop (.QN(QN), .D(D), .RESETN(RESETN), .SETN(SETN), .CLK(CLK));\n"
            "endmodule\n"
        )
    kept.append("module TAPCELL_ASAP7_75t_R();\nendmodule\n")
    for name in ("ICGx1_ASAP7_75t_R", "DFFASRHQNx1_ASAP7_75t_R"):
        kept.append(open(os.path.join(args.models, f"{name}.v")).read())

    with open(args.out, "w") as out:
        out.write("`timescale 1ns / 1ps\n\n")
        out.write("\n".join(kept))


if __name__ == "__main__":
    main()
