#!/usr/bin/env python3
"""Weak-trip floor margin 2*Lw - (Ln + L0) of single-trip, two-trip and noise-only gates, from the reference model."""

import argparse
import math
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
KINDS = ("single", "weak", "noise")


def load_model(folder):
    sys.path.insert(0, str(folder))
    import rvr_model
    import signals
    return rvr_model, signals


def code_residual(model, code):
    # another trip's leak into R(T2), exact phases
    worst = 0.0
    for strong in range(4):
        own = model.rotation_steps(code, strong)[1]
        for other in range(4):
            if other == strong:
                continue
            steps = model.rotation_steps(code, other)[1]
            total = sum(np.exp(1j * math.pi / 4 * ((steps[k] - own[k]) & 7)) for k in range(32))
            worst = max(worst, abs(total))
    return worst


def echoes_of(kind, signals, rng, strong_power, weak_power):
    if kind == "noise":
        return []
    strong = int(rng.integers(4))
    echoes = [signals.Echo(strong, rng.uniform(-4000, 4000), strong_power)]
    if kind == "weak":
        weak = (strong + 1 + int(rng.integers(3))) % 4
        echoes.append(signals.Echo(weak, rng.uniform(-4000, 4000), weak_power))
    return echoes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", type=Path, default=ROOT / "model", help="folder of rvr_model.py and signals.py")
    parser.add_argument("--gates", type=int, default=20000, help="gates of each kind")
    parser.add_argument("--seed", type=int, default=32)
    parser.add_argument("--noise", type=float, default=1000.0, help="noise power per sample, also the noise entry")
    parser.add_argument("--snr", type=float, default=20.0, help="strong trip over the noise, dB")
    parser.add_argument("--below", type=float, default=10.0, help="weak trip under the strong one, dB")
    parser.add_argument("--floors", type=float, nargs="+", default=[2, 2.5, 3, 3.5, 4], help="octaves")
    args = parser.parse_args()

    model, signals = load_model(args.model.resolve())
    code = signals.switching_code()
    entry = round(args.noise)
    level_noise = model.lg(entry)
    strong_power = args.noise * 10 ** (args.snr / 10)
    weak_power = strong_power * 10 ** (-args.below / 10)
    rng = np.random.default_rng(args.seed)

    # margin of every gate, and the model's own floor test at each floor
    floors = [round(floor * 256) for floor in args.floors]
    tables = [model.Tables(code, [0] * 32, model.DEFAULT_RULE, 0, floor, 0, 0) for floor in floors]
    margins = {}
    means = {}
    passed = {}
    for kind in KINDS:
        values = []
        weak_sums = []
        twice_weak = []
        noise_and_zero = []
        counts = [0] * len(floors)
        for _ in range(args.gates):
            echoes = echoes_of(kind, signals, rng, strong_power, weak_power)
            samples = signals.gate_samples(echoes, args.noise, code, rng)
            sums = model.lag_sums(samples[0::2], samples[1::2], code)
            for index, table in enumerate(tables):
                decision = model.decide(sums, entry, table)
                counts[index] += decision.floor_ok
            weak_sum = decision.coherent[decision.weak]
            weak_sums.append(weak_sum)
            twice_weak.append(2 * model.lg(weak_sum))
            noise_and_zero.append(level_noise + model.lg(sums.r0))
            values.append(twice_weak[-1] - noise_and_zero[-1])
        margins[kind] = np.array(values) / 256
        means[kind] = (np.mean(weak_sums), np.mean(twice_weak) / 256, np.mean(noise_and_zero) / 256)
        passed[kind] = [100 * count / args.gates for count in counts]

    print(f"model {args.model}, seed {args.seed}, {args.gates} gates of each kind")
    print(f"noise {args.noise:g} (entry {entry}), strong trip {args.snr:g} dB, weak trip {args.below:g} dB under it")
    print(f"code residual of another trip in R(T2): {code_residual(model, code):.2f} of 32 products")
    print()
    print(f"{'kind':8} {'mean S[w]':>12} {'2*Lw':>7} {'Ln+L0':>7} {'margin':>7} {'sd':>5}  (octaves)")
    for kind in KINDS:
        weak_sum, twice_weak, noise_and_zero = means[kind]
        values = margins[kind]
        print(f"{kind:8} {weak_sum:12.1f} {twice_weak:7.2f} {noise_and_zero:7.2f} {values.mean():+7.2f} {values.std():5.2f}")
    print()
    print(f"{'floor':>7} {'WEAK_FLOOR':>10}" + "".join(f" {kind:>8}" for kind in KINDS) + "  (% passing)")
    for index, floor in enumerate(args.floors):
        shares = [passed[kind][index] for kind in KINDS]
        print(f"{floor:7.2f} {floors[index]:10d}" + "".join(f" {share:8.3f}" for share in shares))


if __name__ == "__main__":
    main()
