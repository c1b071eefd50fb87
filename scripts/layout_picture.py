#!/usr/bin/env python3
"""Draw a placed or routed DEF of alghero_ec to a PNG with OpenROAD's viewer."""

import argparse
import os
import subprocess
import sys
import tempfile
from pathlib import Path

MACROS = ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist",
          "RM_IHPSG13_1P_64x64_c2_bm_bist")


def lef_files():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
    return [platform / "lef" / "sg13g2_tech.lef", platform / "lef" / "sg13g2_stdcell.lef"] + \
        [sram / f"{name}.lef" for name in MACROS]


# Hiding the signal nets in the viewer hides the I/O pins with them, so a
# picture of the cells alone is drawn from a copy of the DEF without wires.
def without_wires(source, target):
    in_nets = False
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            words = line.split()
            if words[:1] == ["NETS"]:
                in_nets = True
            elif words[:2] == ["END", "NETS"]:
                in_nets = False
            elif in_nets and (words[:2] in (["+", "ROUTED"], ["+", "FIXED"]) or words[:1] == ["NEW"]):
                if line.rstrip().endswith(";"):
                    out.write("      ;\n")
                continue
            out.write(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("png", type=Path)
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--routing", action="store_true", help="show signal wires as well as cells")
    parser.add_argument("--power", action="store_true", help="show the power grid")
    args = parser.parse_args()

    def_file = args.def_file.resolve()
    if not args.routing:
        handle, def_file = tempfile.mkstemp(suffix=".def")
        os.close(handle)
        without_wires(args.def_file, def_file)
    lines = [f"read_lef {lef}" for lef in lef_files()]
    lines.append(f"read_def {def_file}")

    # Controls are passed to save_image, because without a window the viewer
    # ignores gui::set_display_controls. Fill cells are hidden so that the
    # picture shows where the logic is placed.
    options = ["Instances/* true", "Instances/Physical/* false", "Misc/Instances/Names false",
               "Nets/Signal true", "Nets/Clock true"]
    if not args.power:
        options += ["Nets/Power false", "Nets/Ground false"]
    flags = " ".join(f"-display_option {{{option}}}" for option in options)
    lines.append(f"save_image -width {args.width} {flags} {args.png.resolve()}")

    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("\n".join(lines) + "\n")
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                                env=environment, capture_output=True, text=True)
    finally:
        os.unlink(script.name)
        if not args.routing:
            os.unlink(def_file)
    if result.returncode != 0 or not args.png.exists():
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        return 1
    print(f"wrote {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
