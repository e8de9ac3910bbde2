#!/usr/bin/env python3
"""Regenerate the committed Bluefin-PCE test cases."""

import subprocess
import sys
from pathlib import Path

CASES_DIR = Path(__file__).resolve().parent
REPO = CASES_DIR.parents[1]
MODEL_DIR = REPO / "model"
PCE_CASE = REPO / "build" / "model" / "pce_case"

# name, B, N, G, C, seed, flags
CASES = [
    ("workload", 8, 64, 16, 0, 1, []),
    ("tiny", 1, 1, 1, 0, 4, []),
    ("g64", 2, 16, 64, 16, 2, []),
    ("chunks22", 2, 16, 64, 22, 9, []),
    ("small_g", 3, 6, 5, 0, 3, []),
    ("saturate", 2, 40, 4, 0, 5, ["--saturate"]),
    ("saturate_deep", 2, 160, 4, 0, 8, ["--saturate"]),
    ("chunks31", 2, 4, 62, 31, 6, []),
    ("mixed", 3, 3, 20, 0, 7, []),
]

DMA_LIMIT = 5 * 1024 * 1024


def read_config(path):
    values = [int(line, 16) for line in path.read_text().split()]
    if len(values) != 8:
        raise SystemExit(f"gen_cases: {path} has {len(values)} values, expected 8")
    return values


def main():
    # Build the case writer
    print(f"gen_cases: building the model in {MODEL_DIR}", flush=True)
    subprocess.run(["make", "-C", str(MODEL_DIR), "all"], check=True)
    if not PCE_CASE.is_file():
        raise SystemExit(f"gen_cases: {PCE_CASE} was not built")

    manifest = []
    for name, blocks, in_groups, out_groups, chunk, seed, flags in CASES:
        # Write the case files
        prefix = CASES_DIR / name
        print(f"gen_cases: case {name}", flush=True)
        command = [str(PCE_CASE),
                   "--blocks", str(blocks), "--in-groups", str(in_groups),
                   "--out-groups", str(out_groups), "--chunk", str(chunk),
                   "--seed", str(seed), *flags, "--out", str(prefix)]
        subprocess.run(command, check=True)

        # Check the sizes and record the counts
        config = read_config(prefix.with_suffix(".cfg"))
        if config[:4] != [blocks, in_groups, out_groups, chunk]:
            raise SystemExit(f"gen_cases: {name}.cfg does not match the layer")
        dma_size = prefix.with_suffix(".dma").stat().st_size
        if dma_size > DMA_LIMIT:
            raise SystemExit(f"gen_cases: {name}.dma is {dma_size} bytes, over the limit")
        flag_text = ",".join(flag.lstrip("-") for flag in flags) or "-"
        manifest.append(f"{name} {blocks} {in_groups} {out_groups} {chunk} {seed} "
                        f"{flag_text} {config[4]} {config[5]} {config[6]}")

    # Write the manifest
    (CASES_DIR / "cases.txt").write_text("\n".join(manifest) + "\n")
    print(f"gen_cases: wrote {CASES_DIR / 'cases.txt'} ({len(manifest)} cases)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
