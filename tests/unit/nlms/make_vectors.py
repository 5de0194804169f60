#!/usr/bin/env python3
"""Writes the nlms unit testbench vectors from the reference model."""
import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from nlms import Nlms, random_block, random_spath  # noqa: E402

SEED = 20261222


def constant_block(references, error):
    return [[reference] * 8 for reference in references] + [[error] * 8 for _ in range(4)]


def boundary_reference(power, target):
    """A reference sample whose square sum moves the power from power to exactly target."""
    low = power + 16 * (target - power)
    for xr in range(min(32768, math.isqrt(max(low + 15, 0))), -1, -1):
        rest = low - xr * xr
        xi = math.isqrt(rest) if rest > 0 else 0
        while xi * xi < rest:
            xi += 1
        if xi <= 32768 and low <= xr * xr + xi * xi <= low + 15:
            return -xr, -xi if xi == 32768 else xi
    return None


def boundary_block(rng, power, index, levels):
    """References that hold each P[r][k] at 2**K - 1 or 2**K, the edges of bitlen, once reachable."""
    block = random_block(rng, 4096)
    for r in range(4):
        for k in range(8):
            # the power rises fast but falls by at most 1/16 a block, so K starts at its own bitlen
            level = levels.setdefault((r, k), min(30, max(24, power[r][k].bit_length())))
            target = (1 << level) - ((index + r + k) & 1)
            reference = boundary_reference(power[r][k], target)
            if reference is None:
                reference = (-32768, -32768) if target > power[r][k] else (0, 0)
            block[r][k] = reference
    return block


def control_word(step):
    return (int(step["adapt"]) | step["mu"] << 1 | step["parity"] << 5 | int(step["early"]) << 6
            | int(step["abort"]) << 7 | int(step["spath"] is not None) << 8 | (step["spath"] or 0) << 9)


def build_plan(rng):
    images = [random_spath(rng, 4096), random_spath(rng, 32768), [0x00007FFF] * 256]
    plan = []

    # random traffic, every step size, adaptation off now and then
    mus = [0, 3, 7, 15, 1, 5, 9, 12, 2, 4, 6, 8, 10, 11, 13, 14, 0, 2, 5, 1, 3, 6, 4, 7]
    amplitudes = [(256, 4096), (2048, 512), (8192, 32768), (32768, 32768), (1024, 2048), (16384, 1024)]
    for index, mu in enumerate(mus):
        reference, error = amplitudes[index % len(amplitudes)]
        adapt = index not in (5, 11, 17)
        plan.append({
            "sub": random_block(rng, reference) if index % 7 else random_block(rng, 32768),
            "adapt": adapt, "mu": mu, "early": index in (3, 9, 20), "abort": False,
            "spath": 0 if index == 0 else (1 if index == 11 else None),
        })

    # references that put the power right at the edges of bitlen, so that d depends on its last bit
    levels = {}
    for index in range(10):
        plan.append({"sub": lambda power, index=index: boundary_block(rng, power, index, levels), "adapt": True,
                     "mu": index % 3, "early": False, "abort": False, "spath": None, "edge": True})

    # reset in the middle of an update
    plan.append({"sub": random_block(rng, 8192), "adapt": True, "mu": 4, "early": False, "abort": True,
                 "spath": None})

    # a saturated filtered error against references held just under the power of 2**24, where
    # d = MU, moves the first taps by about 2**27 a block into both saturation limits
    for index in range(22):
        plan.append({
            "sub": constant_block([(4095, 0), (-4095, 0), (4095, 0), (-4095, 0)], (30000, 30000)),
            "adapt": True, "mu": 0, "early": index == 5, "abort": False,
            "spath": 2 if index == 0 else None,
        })

    # a last random block after saturation, adaptation off
    plan.append({"sub": random_block(rng, 32768), "adapt": False, "mu": 9, "early": False, "abort": False,
                 "spath": None})
    return images, plan


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "nlms", "vectors"))
    parser.add_argument("--corrupt", type=int, metavar="WORD",
                        help="flip bit 0 of expected real word WORD (counted over all blocks)")
    args = parser.parse_args()

    rng = random.Random(SEED)
    images, plan = build_plan(rng)

    model = Nlms()
    spath = [0] * 256
    parity = 0
    samples = []
    expect_re = []
    expect_im = []
    controls = [len(plan)]
    saturated = {"f": 0, "w": 0}
    edge_powers = []
    shifts = set()
    for step in plan:
        if step["spath"] is not None:
            spath = images[step["spath"]]
        if callable(step["sub"]):
            step["sub"] = step["sub"](model.power)
        step["parity"] = parity
        parity ^= 1
        controls.append(control_word(step))
        for channel in step["sub"]:
            for re, im in channel:
                samples.append((im & 0xFFFF) << 16 | (re & 0xFFFF))
        if step["abort"]:
            # the reset also clears the secondary path, so the next block loads it again
            for key in saturated:
                saturated[key] += model.stats[key + "_saturated"]
            shifts |= model.stats["shifts"]
            model = Nlms()
            parity = 0
            expect_re.extend([0] * 512)
            expect_im.extend([0] * 512)
            continue
        model.block(step["sub"], spath, step["adapt"], step["mu"])
        if step.get("edge"):
            edge_powers.extend(list(row) for row in model.power)
        expect_re.extend(value & 0xFFFFFFFF for value in model.wre)
        expect_im.extend(value & 0xFFFFFFFF for value in model.wim)
    for key in saturated:
        saturated[key] += model.stats[key + "_saturated"]
    shifts |= model.stats["shifts"]

    if args.corrupt is not None:
        expect_re[args.corrupt] ^= 1

    os.makedirs(args.out, exist_ok=True)
    files = {
        "control.hex": controls,
        "samples.hex": samples,
        "spath.hex": [word for image in images for word in image],
        "expect_re.hex": expect_re,
        "expect_im.hex": expect_im,
    }
    for name, words in files.items():
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("".join(f"{word:08x}\n" for word in words))

    edges = sum(value in (1 << level, (1 << level) - 1) for level in range(24, 31) for row in edge_powers for value in row)
    print(f"power at a bitlen edge in {edges} of {32 * 10} cases")
    print(f"blocks {len(plan)}, adapting {sum(s['adapt'] and not s['abort'] for s in plan)}, "
          f"saturated f {saturated['f']}, saturated w {saturated['w']}, shifts {sorted(shifts)}")
    # vectors that never saturate or miss most shifts would not test those paths
    if saturated["f"] == 0 or saturated["w"] == 0 or len(shifts) < 12 or edges < 200:
        print("vectors do not reach saturation or enough shift values")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
