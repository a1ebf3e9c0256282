#!/usr/bin/env python3
# Rebank check

import argparse
import os
import re
import sys
from pathlib import Path

VERILOG_KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic",
    "assign", "always", "always_ff", "always_comb", "initial", "parameter",
    "localparam", "supply0", "supply1", "tri", "genvar", "generate", "endgenerate",
    "function", "endfunction", "task", "endtask", "defparam", "specify", "endspecify",
}


def fail(message):
    print(f"rebank_check: FAIL: {message}")
    sys.exit(1)


def withdrawn_macros():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("$PDK_ROOT is not set")
    folder = Path(root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
    if not folder.is_dir():
        fail(f"missing kit macro set {folder}")
    names = sorted(lef.stem for lef in folder.glob("*.lef") if "_512x64_" in lef.stem)
    if not names:
        fail(f"no 512x64 shape found in {folder}")
    return names


def lef_macros(path):
    return re.findall(r"^\s*MACRO\s+(\S+)", path.read_text(errors="replace"), re.M)


def platform_macros(platform, extra_lefs):
    folder = platform / "lef"
    if not folder.is_dir():
        fail(f"missing run-time platform {folder} (run scripts/kit_setup.py)")
    names = set()
    for lef in sorted(folder.glob("*.lef")) + [Path(path) for path in extra_lefs]:
        if not lef.is_file():
            fail(f"missing LEF {lef}")
        names.update(lef_macros(lef))
    if not names:
        fail(f"no macro in {folder}")
    return names


def verilog_instances(text):
    # Drop comments and attributes
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)

    modules = set(re.findall(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)", text))
    instances = []
    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    pattern = re.compile(r"^\s*" + identifier + r"\s*(#\s*\(.*?\)\s*)?" + identifier + r"\s*(\[[^\]]*\]\s*)?\(", re.S)
    for statement in text.split(";"):
        match = pattern.match(statement)
        if not match or match.group(1) in VERILOG_KEYWORDS:
            continue
        instances.append((match.group(3), match.group(1)))
    return modules, instances


def def_instances(text):
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        return []
    return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)


def main():
    parser = argparse.ArgumentParser(description="Fail when a netlist or DEF names the withdrawn 512x64 SRAM or a macro outside the run-time platform.")
    parser.add_argument("files", nargs="+", help="netlists (.v) and DEF files")
    parser.add_argument("--platform", default="build/platform/ihp-sg13g2", help="run-time platform folder")
    parser.add_argument("--lef", action="append", default=[], help="further LEF whose macros are allowed, such as a hardened partition")
    arguments = parser.parse_args()

    withdrawn = withdrawn_macros()
    allowed = platform_macros(Path(arguments.platform), arguments.lef)
    print(f"rebank_check: withdrawn {' '.join(withdrawn)}")
    print(f"rebank_check: {len(allowed)} masters in the run-time platform")

    # Collect modules and instances
    modules = set()
    found = []
    for name in arguments.files:
        path = Path(name)
        if not path.is_file():
            fail(f"missing input {path}")
        text = path.read_text(errors="replace")
        if path.suffix == ".def":
            instances = def_instances(text)
        elif path.suffix in (".v", ".sv"):
            defined, instances = verilog_instances(text)
            modules.update(defined)
        else:
            fail(f"{path} is neither a netlist (.v) nor a DEF")
        if not instances:
            fail(f"{path} holds no instance")
        print(f"rebank_check: {path}: {len(instances)} instances")
        found += [(path, instance, master) for instance, master in instances]

    # Judge each master
    errors = 0
    for path, instance, master in found:
        bare = master.lstrip("\\")
        if bare in withdrawn:
            print(f"rebank_check: {path}: {instance} is a withdrawn {bare}")
            errors += 1
        elif bare not in allowed and master not in modules:
            print(f"rebank_check: {path}: {instance} is a {bare}, which the run-time platform lacks")
            errors += 1
    if errors:
        fail(f"{errors} offending instances")
    print(f"rebank_check: PASS, {len(found)} instances, no 512x64")


if __name__ == "__main__":
    main()
