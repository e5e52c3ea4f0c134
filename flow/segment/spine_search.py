#!/usr/bin/env python3
"""Threshold choice of the clock spine's cells with the least tile pin spread.

Usage: spine_search.py MODEL_JSON

MODEL_JSON, written by 6_spine.tcl, holds the tile clock pins' arrivals at
SS and FF with every spine cell at its present threshold ("base", one list a
corner) and, for each cell and each other threshold, the change of every
arrival when that cell alone is swapped ("deltas": {cell: {master: {corner:
[...]}}}). Taking the changes as additive, every combination of thresholds
is tried, and the one whose worse corner spreads least (the sum of both
corners breaking a tie) is printed as lines "cell master", followed by a
line "spread SS_PS FF_PS" with the spreads the model predicts. The stage
times the choice again and refines it, since the changes are not quite
additive.
"""

import itertools
import json
import sys

import numpy


def main():
    with open(sys.argv[1]) as handle:
        model = json.load(handle)
    corners = sorted(model["base"])
    base = numpy.concatenate([numpy.array(model["base"][c], dtype=float) for c in corners])
    pins = len(model["base"][corners[0]])
    cells = sorted(model["deltas"])
    # Choice 0 of every cell is its present threshold, with no change
    choices = []
    for cell in cells:
        options = [(None, numpy.zeros_like(base))]
        for master, by_corner in sorted(model["deltas"][cell].items()):
            options.append((master, numpy.concatenate(
                [numpy.array(by_corner[c], dtype=float) for c in corners])))
        choices.append(options)

    # The first cells are enumerated one combination a chunk, the rest at
    # once as an array of every combination of theirs
    split = max(0, len(cells) - 9)
    tail_sums = numpy.zeros((1, base.size))
    for options in choices[split:]:
        deltas = numpy.stack([delta for _, delta in options])
        tail_sums = (tail_sums[:, None, :] + deltas[None, :, :]).reshape(-1, base.size)
    tail_index = list(itertools.product(*[range(len(options)) for options in choices[split:]]))

    best = None
    for head in itertools.product(*[range(len(options)) for options in choices[:split]]):
        head_sum = base.copy()
        for cell_index, choice in enumerate(head):
            head_sum += choices[cell_index][choice][1]
        arrivals = head_sum[None, :] + tail_sums
        spreads = numpy.stack([
            arrivals[:, k * pins:(k + 1) * pins].max(axis=1) - arrivals[:, k * pins:(k + 1) * pins].min(axis=1)
            for k in range(len(corners))], axis=1)
        worst = spreads.max(axis=1)
        total = spreads.sum(axis=1)
        order = numpy.lexsort((total, worst))
        index = order[0]
        candidate = (worst[index], total[index], head, tail_index[index], spreads[index])
        if best is None or (candidate[0], candidate[1]) < (best[0], best[1]):
            best = candidate

    _, _, head, tail, spreads = best
    for cell, choice in zip(cells, list(head) + list(tail)):
        master = choices[cells.index(cell)][choice][0]
        if master is not None:
            print(f"{cell} {master}")
    print("spread " + " ".join(f"{corner} {value:.2f}" for corner, value in zip(corners, spreads)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
