#!/usr/bin/env python3
"""Copy of the synthesized netlists with the stop gate of branch 2 held open (its enable tied to 1)."""

import argparse
import re
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="folder of the synthesized netlists")
    parser.add_argument("--output", required=True, help="folder of the changed copy")
    arguments = parser.parse_args()

    synth = Path(arguments.synth)
    output = Path(arguments.output)
    (output / "pimc").mkdir(parents=True, exist_ok=True)
    (output / "pimc_branch").mkdir(parents=True, exist_ok=True)
    shutil.copyfile(synth / "pimc_branch" / "synth.v", output / "pimc_branch" / "synth.v")

    text = (synth / "pimc" / "synth.v").read_text()
    pattern = re.compile(r"(clock_gate u_gate2 \(.*?\.enable\()([^)]*)(\))", re.S)
    changed, count = pattern.subn(r"\g<1>1'b1\g<3>", text)
    if count != 1:
        print(f"stuck gate: found {count} instances of u_gate2, not 1")
        sys.exit(1)
    (output / "pimc" / "synth.v").write_text(changed)
    print("stuck gate: u_gate2 enable tied to 1'b1")


if __name__ == "__main__":
    main()
