# Gram engine model

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dpd_model import a_to_b, b_to_a, envelope, rnd, split

MASK64 = (1 << 64) - 1


def basis_count(depth):
    return 3 * depth + 2


def entry_count(depth):
    count = basis_count(depth)
    return count * (count + 1) // 2 + count


def r_entry(i, j, depth):
    count = basis_count(depth)
    return i * count - i * (i - 1) // 2 + (j - i)


def p_entry(k, depth):
    count = basis_count(depth)
    return count * (count + 1) // 2 + k


def cross_envelopes(feedback):
    """Other bands' feedback envelopes at each band's own capture index."""
    envelopes = [[envelope(word) for word in band] for band in feedback]

    def at(band, index):
        values = envelopes[band]
        return values[index] if 0 <= index < len(values) else 0

    crossed = [[], [], []]
    for n in range(len(feedback[0])):
        even = n % 2 == 0
        crossed[0].append([b_to_a(at(o, n >> 1), at(o, (n >> 1) + 1), even) for o in (1, 2)])
    for band in (1, 2):
        for n in range(len(feedback[band])):
            a_envelope = a_to_b(at(0, 2 * n - 1), at(0, 2 * n), at(0, 2 * n + 1))
            crossed[band].append([a_envelope, at(3 - band, n)])
    return envelopes, crossed


def scale(vector, factor):
    return (rnd(vector[0] * factor, 15), rnd(vector[1] * factor, 15))


def basis(feedback, envelopes, crossed, band, n, depth):
    samples = feedback[band]
    own = envelopes[band]
    phi = []
    for m in range(depth):
        index = n - m
        if index >= 0:
            x = split(samples[index])
            e = own[index]
        else:
            x = (0, 0)
            e = 0
        first = scale(x, e)
        phi.extend([x, first, scale(first, e)])
    x = split(samples[n])
    phi.extend(scale(x, other) for other in crossed[band][n])
    return phi


def conj_product(left, right):
    return (left[0] * right[0] + left[1] * right[1], left[0] * right[1] - left[1] * right[0])


def gram(feedback, reference, depth):
    """R and p of every band, as 64-bit two's complement entries of the real and the imaginary store.

    feedback[b] and reference[b] are lists of 32-bit sample words in capture
    order (2,048 for band A and 1,024 for bands B and C in a full capture).
    Returns [(real_entries, imag_entries)] for bands A, B and C.
    """
    envelopes, crossed = cross_envelopes(feedback)
    count = basis_count(depth)
    stores = []
    for band in range(3):
        real = [0] * entry_count(depth)
        imag = [0] * entry_count(depth)
        for n in range(len(feedback[band])):
            phi = basis(feedback, envelopes, crossed, band, n, depth)
            r = split(reference[band][n])
            for i in range(count):
                for j in range(i, count):
                    value = conj_product(phi[i], phi[j])
                    entry = r_entry(i, j, depth)
                    real[entry] += value[0]
                    imag[entry] += value[1]
                value = conj_product(phi[i], r)
                entry = p_entry(i, depth)
                real[entry] += value[0]
                imag[entry] += value[1]
        stores.append(([v & MASK64 for v in real], [v & MASK64 for v in imag]))
    return stores


def accumulate_cycles(depth):
    if depth == 1:
        return 2048 * 20 + 2 * 1024 * 20
    return 2048 * 44
