# ============================================================================
# ifft_trace.py
# Lane products of every IFFT pass, with rounding faults
# ============================================================================

import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import tgen_model  # noqa: E402

ROUND = 1 << 14

Product = collections.namedtuple("Product", "stage lane quarter part exact")


def sat16(value):
    return tgen_model.sat16(value)[0]


def spectrum(tones):
    bins = [(0, 0)] * 256
    for phase, frequency, amplitude, chirp in tones:
        bin_index, _, _, (cr, ci) = tgen_model.tone_advance(phase, frequency, amplitude, chirp)
        xr, xi = bins[bin_index]
        bins[bin_index] = (sat16(xr + cr), sat16(xi + ci))
    return bins


# The lane of a butterfly is the bank of its word, as in tgen_model.ifft_cycle.
# offset(lane, quarter, part) is added to the rounding constant of those
# products.
def transform(bins, offset=None, stages=8):
    layout = tgen_model.Layout()
    x = [bins[tgen_model.bitrev(position, 8)] for position in range(256)]
    products = []

    for stage in range(stages):
        span = 1 << stage
        result = list(x)
        for cycle in range(64):
            first, second, index = tgen_model.pass_butterflies(stage, cycle)
            for position in (first, second):
                quarter = stage == 7 and position == second
                lane = layout.locate(stage, position)[0]
                wr, wi = tgen_model.twiddle(index, quarter)
                br, bi = x[position + span]
                exact = (br * wr - bi * wi, br * wi + bi * wr)

                product = []
                for part in range(2):
                    shift = offset(lane, quarter, part) if offset else 0
                    product.append(sat16((exact[part] + ROUND + shift) >> 15))
                    products.append(Product(stage, lane, quarter, part, exact[part]))

                a = x[position]
                result[position] = tuple(sat16((a[part] + product[part] + 1) >> 1) for part in range(2))
                result[position + span] = tuple(sat16((a[part] - product[part] + 1) >> 1) for part in range(2))
        x = result

    return x, products


def overlap_add(x, tail, scale=0x0100):
    samples = []
    new_tail = []
    for m in range(128):
        sample = []
        for part in range(2):
            total = sat16(tgen_model.rmul(tgen_model.WINDOW[m], x[m][part])[0] + tail[m][part])
            sample.append(sat16((total * scale + 128) >> 8))
        samples.append(tuple(sample))
        new_tail.append(tuple(tgen_model.rmul(tgen_model.WINDOW[m + 128], x[m + 128][part])[0]
                              for part in range(2)))
    return samples, new_tail


# Residue of the rounding point: 0 is an exact tie, 32767 one below it
def residue(exact):
    return (exact + ROUND) & 0x7FFF


def bursts(spectra, offset=None):
    tail = [(0, 0)] * 128
    for bins in spectra:
        x, _ = transform(bins, offset)
        samples, tail = overlap_add(x, tail)
        yield samples
