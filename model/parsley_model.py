#!/usr/bin/env python3
"""PARSLEY-UBA compute reference model"""

import argparse
import math
import sys

TAPS = 24
ROWS = 25
T_RSQRT = 20
T_RECIP = 12
T_LOG2 = 20
T_MER = 62
T_COMBINE = 24
COMBINE_INTERVAL = 17
BACK_PERIOD = 13
LOAD_SHIFT_DEFAULT = 12

# modulation code: (I levels max, Q levels max, preamble scale a, corner level, corner inward level)
GRIDS = {
    0: (1, 1, 1, None, None),
    1: (3, 1, 1, None, None),
    2: (3, 3, 3, None, None),
    3: (5, 5, 3, 5, 3),
    4: (7, 7, 7, None, None),
    5: (11, 11, 7, 9, 7),
}

STATUS_ANALYZED = 0
STATUS_FIT_FAILED = 4


# integer operations

def rnd(x, s):
    if s > 0:
        return (x + (1 << (s - 1))) >> s
    return x << (-s)


def sat(x, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, x))


def sat16(x):
    return sat(x, 16)


def bitlen(x):
    return x.bit_length()


def check40(value):
    assert -(1 << 39) <= value[0] < (1 << 39) and -(1 << 39) <= value[1] < (1 << 39), value
    return value


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# scalar unit

def isqrt_recurrence(m):
    root = 0
    remainder = 0
    for step in range(15, -1, -1):
        remainder = (remainder << 2) | ((m >> (2 * step)) & 3)
        trial = (root << 2) | 1
        root <<= 1
        if remainder >= trial:
            remainder -= trial
            root |= 1
    return root


def divide_recurrence(dividend, divisor, bits):
    quotient = 0
    remainder = dividend >> bits
    for step in range(bits - 1, -1, -1):
        remainder = (remainder << 1) | ((dividend >> step) & 1)
        quotient <<= 1
        if remainder >= divisor:
            remainder -= divisor
            quotient |= 1
    return quotient


def rsqrt(p):
    """Return (R, k, fail) with 1/sqrt(p) ~ R * 2^(-30-k)."""
    if p <= 0:
        return 0, 0, True
    k = (bitlen(p) - 31) >> 1
    m = p >> (2 * k) if k > 0 else p << (-2 * k)
    assert (1 << 30) <= m < (1 << 32)
    s = isqrt_recurrence(m)
    assert s == math.isqrt(m)
    r = divide_recurrence((1 << 30) - 1, s, 15)
    assert r == ((1 << 30) - 1) // s
    return r, k, False


def recip(x):
    """Return (R, e) with 1/x ~ R * 2^(-30-e)."""
    if x <= 0:
        return 0, 0
    e = bitlen(x) - 16
    m = x >> e if e > 0 else x << (-e)
    assert (1 << 15) <= m < (1 << 16)
    r = divide_recurrence((1 << 30) - 1, m, 15)
    assert r == ((1 << 30) - 1) // m
    return r, e


LOG_TABLE = [round(65536 * math.log2(1 + 2.0 ** -i)) for i in range(17)]


def log2q(x):
    """Return log2(x) as unsigned Q.16."""
    if x <= 0:
        return 0
    e = bitlen(x) - 1
    m = x << (20 - e) if e <= 20 else x >> (e - 20)
    y = 0
    for i in range(1, 17):
        t = m + (m >> i)
        if t < (1 << 21):
            m = t
            y += LOG_TABLE[i]
    return ((e + 1) << 16) - y


def scale(x, r, k):
    a = (sat16(rnd(x[0], k + 16)), sat16(rnd(x[1], k + 16)))
    return (sat16(rnd(a[0] * r, 14)), sat16(rnd(a[1] * r, 14)))


# twiddles

TWIDDLE = [(round(16384 * math.cos(2 * math.pi * i / 16)),
            -round(16384 * math.sin(2 * math.pi * i / 16))) for i in range(16)]


# capture side as compute sees it

def correlate(samples, flag, ref_bits):
    """Return (lag, peak): first maximum of the sign agreement over lags -8..+8."""
    best_lag, best_score = None, -1
    for lag in range(-8, 9):
        score = 0
        for k in range(32):
            index = flag + lag + k
            value = samples[index] if 0 <= index < len(samples) else (0, 0)
            score += int((value[0] < 0) == bool(ref_bits[k][0]))
            score += int((value[1] < 0) == bool(ref_bits[k][1]))
        if score > best_score:
            best_lag, best_score = lag, score
    return best_lag, best_score


def capture_image(samples, flag, ref_bits, length, modulation, power, tag, channel):
    """Return (buffer words, record) for one burst of one channel's sample list."""
    ref_bits = [(int(bits[0]), int(bits[1])) for bits in ref_bits]
    samples = [(int(value[0]), int(value[1])) for value in samples]
    preamble_length = len(ref_bits)
    lag, peak = correlate(samples, flag, ref_bits)
    start = flag - 8
    position = flag + lag
    words = [0] * 512
    for index in range(start, position + 512):
        value = samples[index] if 0 <= index < len(samples) else (0, 0)
        words[(index - start) % 512] = (value[0] & 0xFFF) | ((value[1] & 0xFFF) << 12)
    p_addr = (position - start) % 512
    for k in range(preamble_length):
        address = (p_addr + k) % 512
        words[address] |= (ref_bits[k][0] << 24) | (ref_bits[k][1] << 25) | (1 << 26)
    record = (p_addr | (length << 9) | (preamble_length << 19) | (modulation << 28)
              | (power << 31) | (tag << 32) | (channel << 40) | (peak << 43)
              | ((lag & 0x1F) << 50))
    return words, record


def decode_record(record):
    return dict(
        p_addr=record & 0x1FF,
        length=(record >> 9) & 0x3FF,
        preamble_length=(record >> 19) & 0x1FF,
        modulation=(record >> 28) & 7,
        power=(record >> 31) & 1,
        tag=(record >> 32) & 0xFF,
        channel=(record >> 40) & 7,
        peak=(record >> 43) & 0x7F,
        lag=signed(record >> 50, 5),
    )


# compute steps

def burst_samples(words, fields):
    samples, refs = [], []
    for k in range(fields['length']):
        word = words[(fields['p_addr'] + k) % 512]
        samples.append((signed(word, 12), signed(word >> 12, 12)))
        refs.append((1 - 2 * ((word >> 24) & 1), 1 - 2 * ((word >> 25) & 1)))
    return samples, refs


def normal_equations(y, d, lp):
    """Raw bank contents: lower triangle A' and row 24 B'."""
    raw = {}
    for lag in range(TAPS):
        running = (0, 0)
        for n in range(lp):
            past = y[n - lag] if n - lag >= 0 else (0, 0)
            p = cmul(y[n], conj(past))
            running = (running[0] + p[0], running[1] + p[1])
            r = lp - 1 - n
            if r <= TAPS - 1 - lag:
                raw[(r + lag, r)] = (running[0] >> 1, running[1] >> 1)
        b = (0, 0)
        for n in range(lp):
            past = y[n - lag] if n - lag >= 0 else (0, 0)
            p = cmul(past, conj(d[n]))
            b = (b[0] + p[0], b[1] + p[1])
        raw[(24, lag)] = b
    for value in raw.values():
        assert -(1 << 31) <= value[0] < (1 << 31) and -(1 << 31) <= value[1] < (1 << 31)
    return raw


def block_exponent(a00):
    s = 2 * (-((14 - bitlen(a00)) // 2))
    return max(-12, min(18, s))


def cholesky(raw, sa, load_shift):
    sb = sa // 2 - 1
    ah = {}
    for (i, j), value in raw.items():
        shift = sb if i == 24 else sa
        ah[(i, j)] = (sat16(rnd(value[0], shift)), sat16(rnd(value[1], shift)))
    delta = ah[(0, 0)][0] >> load_shift
    lq = {}
    pivots, recips = [], []
    failed = False
    for j in range(TAPS):
        p = (ah[(j, j)][0] + delta) << 15
        for m in range(j):
            v = lq[(j, m)]
            p -= v[0] * v[0] + v[1] * v[1]
        r, k, fail = rsqrt(p)
        failed = failed or fail
        pivots.append(p)
        recips.append((r, k))
        for i in range(j + 1, ROWS):
            acc = (ah[(i, j)][0] << 15, ah[(i, j)][1] << 15)
            for m in range(j):
                q = cmul(lq[(i, m)], conj(lq[(j, m)]))
                acc = (acc[0] - q[0], acc[1] - q[1])
            lq[(i, j)] = scale(check40(acc), r, k)
    return lq, recips, pivots, failed, sb, delta


def back_substitution(lq, recips):
    taps = [(0, 0)] * TAPS
    for j in range(TAPS - 1, -1, -1):
        w = conj(lq[(24, j)])
        acc = (w[0] << 12, w[1] << 12)
        for m in range(j + 1, TAPS):
            q = cmul(conj(lq[(m, j)]), taps[m])
            acc = (acc[0] - q[0], acc[1] - q[1])
        taps[j] = scale(check40(acc), *recips[j])
    return taps


def slice_part(x, top):
    level = 2 * (x >> 11) + 1
    return max(-top, min(top, level))


def slicer(x, modulation):
    top_i, top_q, _, corner, inward = GRIDS[modulation]
    di = slice_part(x[0], top_i)
    dq = slice_part(x[1], top_q)
    if corner is not None and abs(di) >= corner and abs(dq) >= corner:
        if abs(x[0]) > abs(x[1]):
            dq = inward if dq > 0 else -inward
        else:
            di = inward if di > 0 else -inward
    return di, dq


def equalize(y, taps, sa, modulation):
    a = GRIDS[modulation][2]
    shift = sa // 2 + 4
    psig = 0
    perr = 0
    for n in range(len(y)):
        z = (0, 0)
        for j in range(TAPS):
            if n - j >= 0:
                p = cmul(taps[j], y[n - j])
                z = (z[0] + p[0], z[1] + p[1])
        check40(z)
        x = (sat16(rnd(a * z[0], shift)), sat16(rnd(a * z[1], shift)))
        di, dq = slicer(x, modulation)
        ei, eq = x[0] - 1024 * di, x[1] - 1024 * dq
        psig += di * di + dq * dq
        perr += ei * ei + eq * eq
    return psig, perr


def mer_q(psig, perr):
    if perr == 0:
        return 32767
    return sat16(rnd((log2q(psig << 20) - log2q(perr)) * 197283, 24))


def group_delay(taps):
    result = []
    for k in range(16):
        d = [0, 0]
        nn = [0, 0]
        for n in range(TAPS):
            p = cmul(taps[n], TWIDDLE[(k * n) % 16])
            d = [d[0] + p[0], d[1] + p[1]]
            nn = [nn[0] + n * p[0], nn[1] + n * p[1]]
        check40(d)
        check40(nn)
        shift_d = max(0, bitlen(max(abs(d[0]), abs(d[1]))) - 15)
        shift_n = max(0, bitlen(max(abs(nn[0]), abs(nn[1]))) - 15)
        d16 = [sat16(rnd(v, shift_d)) for v in d]
        n16 = [sat16(rnd(v, shift_n)) for v in nn]
        den = d16[0] * d16[0] + d16[1] * d16[1]
        num = n16[0] * d16[0] + n16[1] * d16[1]
        if den == 0:
            result.append(0)
            continue
        r, e = recip(den)
        f = max(0, bitlen(abs(num)) - 15)
        mn = sat16(rnd(num, f))
        result.append(sat16(rnd(mn * r, 22 + e - f - shift_n + shift_d)))
    return result


# schedule

def cdiv(a, b):
    return -(-a // b)


def cholesky_cycles(lanes):
    def rows(j, lane):
        return sum(1 for i in range(j + 1, ROWS) if i % lanes == lane)

    t_fill = 1
    ready = 8 + T_RSQRT
    for j in range(TAPS):
        fill_lane = j % lanes
        pivot_lane = (j + 1) % lanes if j < TAPS - 1 else None
        uops = []
        for lane in range(lanes):
            count = (j + 1) * rows(j, lane)
            if lane == fill_lane:
                count += j
            if lane == pivot_lane:
                count += j + 1
            uops.append(count)
        t_scale = max(ready, t_fill + max(uops) + 8)
        last = -1
        for lane in range(lanes):
            count = rows(j, lane)
            position = count - 1
            if lane == pivot_lane and count >= 6:
                position += 1
            last = max(last, position)
        if pivot_lane is not None:
            ready = t_scale + 13 + T_RSQRT
        t_fill = t_scale + last + 9
    return t_fill


def schedule(lanes, length, preamble_length):
    groups = cdiv(TAPS, lanes)
    period = max(groups + 2, COMBINE_INTERVAL)
    return [
        ('accept', 2),
        ('normal equations', groups * (preamble_length + 2) + lanes + 8),
        ('normalization', 4),
        ('cholesky', cholesky_cycles(lanes)),
        ('back substitution', (TAPS - 1) * BACK_PERIOD + 17),
        ('equalization', length * groups + 20),
        ('mer', T_MER + 2),
        ('group delay', 15 * period + groups + 10 + T_COMBINE),
        ('report', 68),
    ]


def total_cycles(lanes, length, preamble_length):
    return sum(cycles for _, cycles in schedule(lanes, length, preamble_length))


# report

def report_header(status, modulation, power, channel, tag, sequence):
    return ((status & 7) | (modulation << 3) | (power << 6) | (channel << 8)
            | (tag << 16) | ((sequence & 0xFF) << 24))


def retire_report(retire_record, sequence):
    tag = retire_record & 0xFF
    channel = (retire_record >> 8) & 7
    modulation = (retire_record >> 11) & 7
    power = (retire_record >> 14) & 1
    status = (retire_record >> 15) & 7
    return [report_header(status, modulation, power, channel, tag, sequence)] + [0] * 63


def analyze(words, record, lanes=3, load_shift=LOAD_SHIFT_DEFAULT, sequence=0):
    """Return (64 report words, details) for one buffer image and record."""
    fields = decode_record(record)
    y, d = burst_samples(words, fields)
    lp = fields['preamble_length']
    raw = normal_equations(y, d, lp)
    sa = block_exponent(raw[(0, 0)][0])
    lq, recips, pivots, failed, sb, delta = cholesky(raw, sa, load_shift)
    taps = back_substitution(lq, recips)
    psig, perr = equalize(y, taps, sa, fields['modulation'])
    mer = mer_q(psig, perr)
    delays = group_delay(taps)
    cycles = total_cycles(lanes, fields['length'], lp)

    status = STATUS_FIT_FAILED if failed else STATUS_ANALYZED
    report = [0] * 64
    report[0] = report_header(status, fields['modulation'], fields['power'],
                              fields['channel'], fields['tag'], sequence)
    report[1] = (fields['peak'] << 16) | ((fields['lag'] & 0x1F) << 24)
    report[2] = fields['length'] | (lp << 16)
    report[3] = ((sa & 0xFFFF) << 16) | (0 if failed else mer & 0xFFFF)
    report[4] = cycles & 0xFFFF
    if not failed:
        report[5] = psig & 0xFFFFFFFF
        report[6] = min(perr >> 12, 0xFFFFFFFF)
        for j in range(TAPS):
            report[8 + j] = (taps[j][0] & 0xFFFF) | ((taps[j][1] & 0xFFFF) << 16)
        for k in range(16):
            report[32 + k] = delays[k] & 0xFFFF
    details = dict(fields=fields, raw=raw, sa=sa, sb=sb, delta=delta, pivots=pivots,
                   recips=recips, taps=taps, psig=psig, perr=perr, mer=mer,
                   delays=delays, failed=failed, cycles=cycles, lq=lq)
    return report, details


def print_schedule(length, preamble_length):
    rows = {lanes: schedule(lanes, length, preamble_length) for lanes in (3, 4, 5)}
    print(f"compute cycles for a {length}-symbol burst with a {preamble_length}-symbol preamble")
    print(f"{'step':<20}{'L=3':>8}{'L=4':>8}{'L=5':>8}")
    for index, (name, _) in enumerate(rows[3]):
        print(f"{name:<20}" + "".join(f"{rows[lanes][index][1]:>8}" for lanes in (3, 4, 5)))
    totals = [total_cycles(lanes, length, preamble_length) for lanes in (3, 4, 5)]
    print(f"{'total':<20}" + "".join(f"{value:>8}" for value in totals))
    budgets = [10000 * 3 // lanes for lanes in (3, 4, 5)]
    print(f"{'budget':<20}" + "".join(f"{value:>8}" for value in budgets))


def main(argv):
    parser = argparse.ArgumentParser(description="PARSLEY-UBA compute reference model")
    parser.add_argument('--schedule', action='store_true', help="print the cycles per step")
    parser.add_argument('--length', type=int, default=512)
    parser.add_argument('--preamble', type=int, default=128)
    args = parser.parse_args(argv)
    if args.schedule:
        print_schedule(args.length, args.preamble)
        return 0
    parser.print_help()
    return 1


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
