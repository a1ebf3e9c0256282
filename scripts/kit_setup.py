#!/usr/bin/env python3
# Run-time platform set-up

import argparse
import os
import shutil
import sys
from pathlib import Path

WITHDRAWN = "RM_IHPSG13_1P_512x64_c2_bm_bist"
ADDED = "RM_IHPSG13_1P_512x32_c2_bm_bist"
VIEW_FOLDERS = ("lef", "gds", "lib", "cdl", "verilog")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m55C")


def fail(message):
    print(f"kit_setup: FAIL: {message}")
    sys.exit(1)


def environment_path(name):
    value = os.environ.get(name)
    if not value:
        fail(f"${name} is not set")
    path = Path(value)
    if not path.is_dir():
        fail(f"${name} ({path}) is not a folder")
    return path


def link(source, target):
    if not source.exists():
        fail(f"missing {source}")
    target.symlink_to(source.resolve())


def main():
    parser = argparse.ArgumentParser(description="Build the run-time IHP SG13G2 platform with the 512x32 SRAM in place of the 512x64.")
    parser.add_argument("--out", default="build/platform/ihp-sg13g2", help="platform folder to build")
    arguments = parser.parse_args()

    stock = environment_path("FLOW_HOME") / "platforms" / "ihp-sg13g2"
    kit = environment_path("PDK_ROOT") / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
    out = Path(arguments.out)
    if not stock.is_dir():
        fail(f"missing stock platform {stock}")
    if not kit.is_dir():
        fail(f"missing SRAM views {kit}")

    # Start from an empty folder
    if out.is_symlink() or out.is_file():
        out.unlink()
    elif out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    print(f"kit_setup: building {out} from {stock}")

    # Link the stock platform without the withdrawn shape
    removed = []
    for entry in sorted(stock.iterdir()):
        if entry.name in VIEW_FOLDERS:
            (out / entry.name).mkdir()
            for view in sorted(entry.iterdir()):
                if view.name.startswith(WITHDRAWN):
                    removed.append(f"{entry.name}/{view.name}")
                    continue
                link(view, out / entry.name / view.name)
        else:
            link(entry, out / entry.name)
    if not removed:
        fail(f"the stock platform has no {WITHDRAWN} view to remove")
    for name in removed:
        print(f"kit_setup: removed {name}")

    # Add the kit's 512x32 views
    added = [
        ("lef", f"{ADDED}.lef"),
        ("gds", f"{ADDED}.gds"),
        ("cdl", f"{ADDED}.cdl"),
        ("verilog", f"{ADDED}.v"),
    ]
    added += [("lib", f"{ADDED}_{corner}.lib") for corner in CORNERS]
    for folder, name in added:
        link(kit / folder / name, out / folder / name)
        print(f"kit_setup: added {folder}/{name} from {kit / folder}")

    # Check the result
    for folder in VIEW_FOLDERS:
        stale = [view.name for view in (out / folder).iterdir() if view.name.startswith(WITHDRAWN)]
        if stale:
            fail(f"{folder} still holds {stale}")
    broken = [str(path) for path in out.rglob("*") if path.is_symlink() and not path.exists()]
    if broken:
        fail(f"broken links {broken}")
    macros = sorted(view.stem for view in (out / "lef").glob("RM_IHPSG13_*.lef"))
    print(f"kit_setup: macro set {' '.join(macros)}")

    # Record the macro set
    lines = [f"removed {name}" for name in removed]
    lines += [f"added {folder}/{name}" for folder, name in added]
    lines += [f"macro {name}" for name in macros]
    (out / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"kit_setup: PASS {out}")


if __name__ == "__main__":
    main()
