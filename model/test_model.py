#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# test_model.py : self-checks of the reference model
# ------------------------------------------------------------------------------

import argparse
import sys
from fractions import Fraction

import pcc_model as pm
import gen_cases as gc

# Rows of the specification's interpolator table (section 5.1)
TABLE_ROWS = {
    0: (0, 0, 16384, 0),
    1: (-43, 258, 16252, -83),
    16: (-640, 4480, 13440, -896),
    32: (-1024, 9216, 9216, -1024),
    48: (-896, 13440, 4480, -640),
    63: (-83, 16252, 258, -43),
}

AXES = {(16384, 0): 0, (0, 16384): 256, (-16384, 0): 512, (0, -16384): 768}

BAD = False


def test_coef_table():
    rows = dict(TABLE_ROWS)
    if BAD:
        rows[16] = (-640, 4480, 13440, -895)
    for f, row in rows.items():
        assert pm.COEF[f] == row, f"coef[{f}] = {pm.COEF[f]}, table says {row}"
    assert all(sum(row) in (16383, 16384, 16385) for row in pm.COEF), "a row does not sum to one"


def test_cordic_axes():
    axes = dict(AXES)
    if BAD:
        axes[(0, -16384)] = 256
    for tap, phase in axes.items():
        assert pm.cordic_phase(tap) == phase, f"phase of {tap} is {pm.cordic_phase(tap)}, not {phase}"


def test_gauss_seidel_first_sweep():
    # Rs(1) = 1/4, ps(0) = 1 and a zero seed: one sweep gives 1, -1/4, 1/16 ...
    # rounded half-up at every tap, worked out by hand.
    n = 8
    rs = [None, (8192, 0)] + [(0, 0)] * (n - 2)
    ps = [(1 << 15, 0)] + [(0, 0)] * (n - 1)
    h = pm.gauss_seidel(rs, ps, [(0, 0)] * n, sweeps=1)
    expect = [16384, -4096, 1024, -256, 64, -16, 4, -1]
    if BAD:
        expect[3] = -255
    assert [t[0] for t in h] == expect, f"first sweep {h}"
    assert all(t[1] == 0 for t in h), "imaginary parts must stay zero"


def test_gauss_seidel_matches_exact_sweeps():
    # The same four sweeps in exact fractions, without rounding, must stay
    # within a few LSB of the fixed-point taps.
    n = 8
    rs = [None, (9830, 3277), (-3277, 1638)] + [(0, 0)] * (n - 3)
    ps = [(16384, -8192), (4096, 2048), (0, 0), (-2048, 0), (0, 0), (1024, 1024), (0, 0), (0, 0)]

    def m(i, k):
        re, im = rs[i - k] if k < i else (rs[k - i][0], -rs[k - i][1])
        return Fraction(re, 32768), Fraction(im, 32768)

    h = [(Fraction(0), Fraction(0))] * n
    for _ in range(pm.SWEEPS):
        for i in range(n):
            acc_i, acc_q = Fraction(ps[i][0], 32768), Fraction(ps[i][1], 32768)
            for k in range(n):
                if k != i:
                    a, b = m(i, k)
                    acc_i -= a * h[k][0] - b * h[k][1]
                    acc_q -= a * h[k][1] + b * h[k][0]
            h[i] = (acc_i, acc_q)
    exact = [(float(a) * 16384, float(b) * 16384) for a, b in h]

    model_ps = [(v[0] + 400, v[1]) for v in ps] if BAD else ps
    taps = pm.gauss_seidel(rs, model_ps, [(0, 0)] * n)
    worst = max(max(abs(taps[i][0] - exact[i][0]), abs(taps[i][1] - exact[i][1])) for i in range(n))
    assert worst <= 4, f"fixed-point sweeps are {worst:.1f} LSB from the exact sweeps"


def test_pure_echo_solves_to_centre_tap():
    # A clean echo at the loaded delay gives h[C] near g and no correction.
    sz = pm.Sizes()
    rng = gc.random.Random(5)
    length = 400
    packet = [(gc.rand_int(rng, 6000), gc.rand_int(rng, 6000)) for _ in range(length + 32)]
    path = pm.BurstPath(packet, 0, 0, [(0, 0)] * sz.n, sz)
    g = (9000, -6000)
    lag = sz.centre - 1 if BAD else sz.centre
    for o in range(length):
        ui, uq = path.u(o - lag)
        ei = (g[0] * ui - g[1] * uq) >> 18
        eq = (g[0] * uq + g[1] * ui) >> 18
        path.correlate(o, (pm.sat(ei, 12), pm.sat(eq, 12)))
    sol = pm.solve(path.corr_r, path.corr_p, [(0, 0)] * sz.n, 0, sz)
    hc = sol.taps[sz.centre]
    assert abs(hc[0] - g[0]) <= 200 and abs(hc[1] - g[1]) <= 200, f"h[C] = {hc}, echo {g}"
    assert sol.correction == 0 and sol.new_delay == 0, f"correction {sol.correction}"
    others = max(pm.magnitude(t) for k, t in enumerate(sol.taps) if k != sz.centre)
    assert others < 200, f"off-centre taps up to {others}"


def test_realign_whole_samples():
    sz = pm.Sizes()
    taps = [(100 * (k + 1), -10 * k) for k in range(sz.n)]
    shift = -64 if BAD else 64
    moved = pm.realign(taps, 0, shift, sz)
    assert moved == taps[1:] + [(0, 0)], f"one-sample move gives {moved}"


def test_pseudo_float():
    cases = {0: 0, 1: 1 << 7, 2: 2 << 7, 3: (2 << 7) | 0x40, 255: (8 << 7) | 0x7F, 256: 9 << 7,
             (1 << 35) + (1 << 34): (36 << 7) | 0x40}
    if BAD:
        cases[3] = 3 << 7
    for value, code in cases.items():
        assert pm.pseudo_float(value) == code, f"pseudo_float({value}) = {pm.pseudo_float(value):#x}"


def test_delay_ramp_converges():
    builder = gc.case_delay_ramp()
    if BAD:
        for plan in builder.bursts:
            plan.channel = gc.Channel(plan.channel.gain, plan.channel.delay + 7 * 256)
    result = pm.run_case(builder.build())
    per_sample = [b.energy / b.length for b in result.bursts]
    first = per_sample[0]
    settled = per_sample[4:]
    assert max(settled) < 0.25 * first, f"residual after settling {max(settled):.0f}, first burst {first:.0f}"
    assert sum(per_sample[-8:]) / 8 < 0.15 * first, "residual does not stay low at the end of the ramp"
    true = builder.bursts[-1].channel.delay / 4
    for b in result.bursts[-4:]:
        assert abs(b.solution.new_delay - true) <= 48, f"delay {b.solution.new_delay}, echo at {true:.0f}"


def test_window_covers_last_sample():
    # A pure echo of a burst whose only non-zero sample is its last, through
    # the canceller's own interpolator at every fraction: outside the window
    # only the cubic's outer weights (coef[f][0] and coef[f][3]) may remain.
    sz = pm.Sizes(pm.NUM_TAPS)
    length = 5
    taps = [(0, 0)] * sz.n
    taps[sz.centre] = (16384, 0)
    packet = [(0, 0)] * (length + 32)
    packet[16 + length - 1] = (16000, 0)
    for f in range(64):
        path = pm.BurstPath(packet, 0, f, taps, sz)
        window = length if BAD else pm.window_length(length, f)
        for offset in range(-4, length + 5):
            if 0 <= offset < window:
                continue
            e = path.estimate(offset)
            side = max(abs(pm.COEF[f][0]), abs(pm.COEF[f][3]))
            assert abs(e[0]) <= 16000 * side // (16384 * 16) + 2 and e[1] == 0, \
                f"fraction {f}: estimate {e} at offset {offset}, outside a window of {window}"


def test_guard_span_after_long_idle():
    # After a step of 2^31 + 1000 samples the next burst loads, and the guard
    # rule holds only for L + 40 counted samples after a load instant.
    span = pm.GUARD_SPAN
    if BAD:
        pm.GUARD_SPAN = 1 << 40
    try:
        builder = gc.Builder("long_idle", 113, start_ts=0x40000000)
        builder.run(70)
        gc.add_long_idle(builder)
        builder.finish()
        result = pm.run_case(builder.build())
    finally:
        pm.GUARD_SPAN = span
    flags = [("guard" if beat >> 15 & 1 else "late" if beat >> 14 & 1 else "other") for _, beat, _ in result.drops]
    estimated = sum(1 for b in result.bursts if b.estimated)
    assert flags == ["guard", "late"] and estimated == 3, f"drops {flags}, {estimated} bursts estimated"


def test_handoff_after_missing_valid():
    # A valid missing just after a window leaves the hand-off two periods
    # after the last window sample. One missing inside a window ends the burst
    # in the empty period, which hands off two periods after it.
    late = 3 * pm.PERIOD if BAD else 2 * pm.PERIOD
    builder = gc.Builder("missing_valid", 114, start_ts=0x10000000)
    builder.channel(3, (10000, 2000), 0)
    builder.run(200)
    first = builder.burst(builder.now() + 30, 40, 3)
    builder.run(pm.ts_diff(first.t0 + 39, builder.now()) + 1)
    gc.skip_valid(builder)
    builder.run(100)
    second = builder.burst(builder.now() + 30, 40, 3)
    builder.run(pm.ts_diff(second.t0 + 20, builder.now()))
    gc.skip_valid(builder)
    builder.run(100)
    builder.finish()
    result = pm.run_case(builder.build())
    a, b = result.bursts
    last = result.valid_clock[a.end_sample]
    assert a.estimated and a.handoff == last + late, f"hand-off {a.handoff - last} clocks after the last sample"
    assert b.slip and b.end_clock not in result.valid_clock, "the slip is not in the empty period"
    assert b.handoff == b.end_clock + late, f"hand-off {b.handoff - b.end_clock} clocks after the empty period"


def test_fill_stall_at_last_read():
    # The history fill's last read, for u(0), comes 4 + 2 (N - 1) clocks after
    # the store phase starts, past the load period, and the underflow is in
    # the period of that read.
    sz = pm.Sizes(pm.NUM_TAPS)
    builder = gc.Builder("fill_stall", 115, start_ts=0x20000000)
    builder.channel(4, (10000, 0), 0)
    builder.run(200)
    plan = builder.burst(builder.now() + 100, 30, 4, stall_after=1 + 16 + sz.centre + 1)
    builder.run(500)
    plan.resume = builder.load_sample(plan.t0) + 300
    builder.finish()
    result = pm.run_case(builder.build())
    b = result.bursts[0]
    load = result.valid_clock[b.load_sample]
    read = b.store_clock + 4 + 2 * (sz.n - 1)
    period = load if BAD else load + pm.PERIOD * ((read - load) // pm.PERIOD)
    assert b.underflow and b.cancelled == 0, "the burst does not underflow at its load"
    assert b.end_clock == period, f"underflow in the period at {b.end_clock}, the read at {read}"


def ctrl_case(gap_after_reset):
    # CTRL = 0 and a ctrl reset, then CTRL = 1 and a core reset, each
    # followed by a burst; the first reset comes gap_after_reset samples
    # before the first burst's load instant.
    builder = gc.Builder("ctrl_resend", 116, start_ts=0x30000000)
    builder.channel(3, (10000, 2000), 0)
    builder.channel(4, (-6000, 9000), 0)
    builder.run(72)
    builder.event(72, pm.REG_WRITE, pm.REG_CTRL, 0)
    builder.run(200)
    first = builder.burst(builder.now() + 60, 40, 3)
    builder.run(pm.ts_diff(first.t0 - pm.LOAD_LEAD, builder.now()) - gap_after_reset)
    builder.event(builder.count, pm.CTRL_RESET, data=12)
    builder.run(gap_after_reset + 40 + 60)
    builder.event(builder.count, pm.REG_WRITE, pm.REG_CTRL, 1)
    builder.run(60)
    builder.event(builder.count, pm.CORE_RESET, data=20)
    builder.run(20 + 90 + 100)
    builder.burst(builder.now() + 40, 40, 4, stale_before=True)
    builder.run(150)
    builder.finish()
    return pm.run_case(builder.build())


def test_ctrl_sent_again_after_resets():
    # The core takes CTRL = 3 after the ctrl reset and CTRL = 1 again after
    # the core reset, and no write-back follows the second burst.
    expect = [(0, 0), (1, 1)] if BAD else [(1, 1), (1, 0)]
    result = ctrl_case(12)
    seen = [(b.cancel_en, b.adapt_en) for b in result.bursts]
    assert seen == expect, f"bursts loaded with (cancel, adapt) {seen}, expected {expect}"
    assert result.bursts[1].wb_grant is None, "the burst after the core reset writes back"


def test_ctrl_resend_window_refused():
    # A load within the resend window after a ctrl reset is refused.
    try:
        ctrl_case(12 if BAD else 2)
    except pm.CheckError as exc:
        assert "CTRL reaches the core" in str(exc), f"refused for another reason: {exc}"
        return
    raise AssertionError("the model accepted a load next to the end of a ctrl reset")


def test_load_held_by_waiting_burst():
    # With n_comp_valid every 7 clocks no period ends: two slipped bursts
    # wait, the third is dropped late on the sample after its load instant,
    # and the second hands off 2N + 2 clocks after the first. The queue then
    # fills to its depth and every burst of the batch is answered.
    sz = pm.Sizes(pm.NUM_TAPS)
    builder = gc.Builder("held", 117, start_ts=0x50000000)
    builder.run(130)
    slots = gc.add_held_handoffs(builder, 40)
    builder.finish()
    result = pm.run_case(builder.build())
    a, b = result.bursts[:2]
    drops = 0 if BAD else 1
    assert len(result.drops) == drops, f"{len(result.drops)} drops, expected {drops}"
    (clock, beat, entry), = result.drops
    flags = pm.status_fields(beat)
    load_instant = builder.load_sample(entry.t0)
    assert a.slip and b.slip, "the first two bursts do not slip"
    assert flags["late"] == 1 and entry.slot == slots[2], f"drop {flags} of slot {entry.slot}"
    assert clock == result.valid_clock[load_instant + 1] + 1, "the drop is not on the sample after the load instant"
    assert b.handoff == a.handoff + 2 * sz.n + 2, f"hand-offs {b.handoff - a.handoff} clocks apart"
    assert result.figures["max_queue"] == pm.QUEUE_DEPTH, f"queue holds at most {result.figures['max_queue']}"
    batch = result.bursts[2:]
    assert len(batch) == len(slots) - 3 and all(x.status_clock is not None for x in batch), "a burst is lost"


def test_valid_after_head_decision():
    # A loads at its load instant and the next valid comes one clock later:
    # A slips at it, and B, 75 samples behind A, loads at its own load
    # instant. After a late drop, the valid one clock later is judged against
    # the new head and loads it, one clock later than on cadence.
    gap = 2 if BAD else 1
    builder = gc.Builder("head_valid", 118, start_ts=0x60000000)
    builder.channel(3, (10000, 2000), 0)
    builder.channel(4, (-6000, 9000), 0)
    builder.run(130)
    a = builder.burst(builder.now() + 60, 11, 3)
    builder.burst(a.t0 + 75, 20, 4)
    builder.run(pm.ts_diff(a.t0 - pm.LOAD_LEAD, builder.now()) + 1)
    builder.gap_next(gap)
    builder.run(200)
    dropped = builder.burst(builder.now() + 60, 11, 3, transmit=False, packet="missing")
    builder.run(pm.ts_diff(dropped.t0 - 30, builder.now()))
    builder.jump(20)
    c = builder.burst(builder.now() + 1 + pm.LOAD_LEAD, 20, 4)
    builder.run(1)
    builder.gap_next(gap)
    builder.run(200)
    builder.finish()
    result = pm.run_case(builder.build())
    first, second, third = result.bursts
    assert first.slip and first.end_sample == first.load_sample + 1, "A does not slip at the next valid"
    assert second.estimated and second.entry.t0 == a.t0 + 75, "B is not loaded and estimated"
    assert len(result.drops) == 1 and result.drops[0][2].t0 == dropped.t0, "another descriptor is dropped"
    load = result.valid_clock[third.load_sample]
    assert third.estimated and third.load_clock == load + 2, f"the new head loads {third.load_clock - load} clocks after its valid"


def test_model_rejects_bad_case():
    # A packet one sample short must stop the model, not pass silently.
    builder = gc.Builder("short_packet", 7)
    builder.run(300)
    plan = builder.burst(builder.ts(200), 20, 3)
    builder.channel(3, (10000, 0), 0)
    case = builder.build()
    if not BAD:
        header = next(i for i, (_, last, w) in enumerate(case.ref) if w == plan.t0 and not last)
        offer, _, _ = case.ref[header + 20 + 32]
        case.ref[header + 20 + 31] = (offer, 1, case.ref[header + 20 + 31][2])
        del case.ref[header + 20 + 32]
    try:
        pm.run_case(case)
    except pm.CheckError:
        return
    raise AssertionError("the model accepted a packet of L + 31 samples")


TESTS = [
    test_coef_table,
    test_cordic_axes,
    test_gauss_seidel_first_sweep,
    test_gauss_seidel_matches_exact_sweeps,
    test_pure_echo_solves_to_centre_tap,
    test_realign_whole_samples,
    test_pseudo_float,
    test_delay_ramp_converges,
    test_window_covers_last_sample,
    test_guard_span_after_long_idle,
    test_handoff_after_missing_valid,
    test_fill_stall_at_last_read,
    test_ctrl_sent_again_after_resets,
    test_ctrl_resend_window_refused,
    test_load_held_by_waiting_burst,
    test_valid_after_head_decision,
    test_model_rejects_bad_case,
]


def main(argv=None):
    global BAD
    parser = argparse.ArgumentParser(description="reference model self-checks")
    parser.add_argument("--bad-input", action="store_true",
                        help="feed every test a wrong expectation or input; all must fail")
    args = parser.parse_args(argv)
    BAD = args.bad_input

    passed = failed = 0
    for test in TESTS:
        name = test.__name__[5:]
        try:
            test()
        except Exception as exc:
            failed += 1
            print(f"FAIL {name}: {exc}")
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
