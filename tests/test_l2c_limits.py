"""Measured limits of the joint estimator on L2C."""

import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import band, gen_cases, signal, top  # noqa: E402

BLOCK = band.BLOCK
L2C = 1

# Beyond 0.2 cycle the Costas output, sin(4 pi e) of its peak, is below 0.59 and
# falls to 0 at 0.25 cycle, where the loop no longer pulls the phase back.
NEAR_NULL = 0.2
SETTLED_PHASE = 0.1

# Phase case
PHASE_CHANNEL = 2
PHASE_BLOCKS = 48

# Join case
JOIN_BLOCKS = 40
L2C_OFFSET = 0.2
SETTLED_FRACTION = 0.1
AFTER_BLOCKS = 32


# Case runs

def top_phase_setup():
    """Satellites, length, noise and seed that gen_cases.top_phase hands to run_top_case."""
    setup = {}

    def capture(name, sats, blocks, noise_sigma, seed, write=True):
        setup.update(sats=sats, blocks=blocks, noise_sigma=noise_sigma, seed=seed)
        return None, None

    with pytest.MonkeyPatch.context() as patch:
        patch.setattr(gen_cases, "run_top_case", capture)
        gen_cases.top_phase(write=False)
    return setup


def band_records(sats, blocks, noise_sigma, seed, first_blocks):
    """Samples of every band; the first blocks are those of run_top_case.

    Blocks after first_blocks take their noise from a second generator, so a
    longer run keeps the case's own samples where the two overlap.
    """
    rng = np.random.default_rng(seed)
    later = np.random.default_rng(seed + 1)
    records = []
    for index in range(4):
        emitters = [sat.emitter(index) for sat in sats if sat.amplitude[index]]
        data = signal.band_samples(emitters, first_blocks * BLOCK, noise_sigma, rng)
        if blocks > first_blocks:
            start, count = first_blocks * BLOCK, (blocks - first_blocks) * BLOCK
            wave = np.zeros(count, dtype=np.complex128)
            for emitter in emitters:
                wave += emitter.baseband(start, count)
            data = np.concatenate([data, signal.quantize(wave, noise_sigma, later)])
        records.append(data)
    return records


def shift_code(model, channel, index, chips):
    """Moves a replica the given chips ahead over the next block, as a search step does."""
    partition = model.bands[index]
    state = partition.state(channel)
    partition.apply_aid(band.rate_update(channel, state.carrier_rate,
                                         state.code_rate + round(chips * 2**20)))


def run_case(sats, blocks, noise_sigma, seed, first_blocks=None, l2c_offset=0.0):
    """run_top_case without its 24-block limit and case files, with the same history."""
    samples = band_records(sats, blocks, noise_sigma, seed, first_blocks or blocks)
    model = top.Top()
    for sat in sats:
        for _, _, payload in gen_cases.sat_writes(sat):
            model.register_write(*payload)

    history = []
    for block in range(blocks):
        for sat in sats:
            if sat.handover_block == block:
                model.handover(sat.handover_word(), sat.handover_sample(), block * BLOCK)
                if l2c_offset:
                    shift_code(model, sat.channel, L2C, l2c_offset)
        model.run_block([data[block * BLOCK:(block + 1) * BLOCK] for data in samples])
        history.append(gen_cases.residuals(model, sats, block))

    assert not model.overflows
    return model, history


# Figures

def phase_figures(model, history, channel):
    """Carrier errors of a channel's L2C from its handover block on, and their figures."""
    errors = [entry[(channel, L2C)][0] for entry in history if (channel, L2C) in entry]
    first = len(history) - len(errors)
    lock = gen_cases.lock_blocks(model)[(channel, L2C)]
    beyond = sum(abs(error) > NEAR_NULL for error in errors)
    # last block at or above SETTLED_PHASE, so the error stays below it after
    last = max(first + number for number, error in enumerate(errors) if abs(error) >= SETTLED_PHASE)
    return errors, lock, beyond, last


def join_figures(model, history, channel):
    """L2C code error at the end of the lock block, and how it goes on."""
    lock = gen_cases.lock_blocks(model)[(channel, L2C)]
    errors = [entry[(channel, L2C)][1] for entry in history[lock:]]
    initial = errors[0]
    within = next((number for number, error in enumerate(errors)
                   if abs(error) <= SETTLED_FRACTION * abs(initial)), None)
    left = errors[AFTER_BLOCKS] / initial
    return lock, initial, within, left, len(errors) - 1


def join_line(case, lock, initial, within, left, span):
    settled = f"not within {SETTLED_FRACTION:.0%} in {span} blocks" if within is None \
        else f"within {SETTLED_FRACTION:.0%} after {within} blocks"
    return (f"L2C code, {case}: {initial:+.4f} chip at the end of lock block {lock}, {settled}, "
            f"{left:.3f} of it left after {AFTER_BLOCKS} blocks")


def join_satellite(l5=True):
    return gen_cases.SatelliteSpec(
        channel=0, system=gen_cases.GPS, prn=5, amplitude=(0.55, 0.8, 0.7 if l5 else None, None),
        doppler_hz=1200.0, chip0=300.25, carrier0=(0.1, 0.2, 0.3, 0.0),
        handover_block=1, handover_offset=64)


# Carrier phase near the Costas null

def test_longer_run_keeps_top_phase_blocks():
    setup = top_phase_setup()
    model, history = gen_cases.top_phase(write=False)
    rebuilt, rebuilt_history = run_case(setup["sats"], PHASE_BLOCKS, setup["noise_sigma"], setup["seed"],
                                        first_blocks=setup["blocks"])
    assert rebuilt_history[:setup["blocks"]] == history
    assert rebuilt.records[:len(model.records)] == model.records


def test_l2c_carrier_near_costas_null_in_top_phase():
    model, history = gen_cases.top_phase(write=False)
    errors, lock, beyond, last = phase_figures(model, history, PHASE_CHANNEL)
    print(f"\nL2C carrier, top_phase channel {PHASE_CHANNEL}: final phase error {errors[-1]:+.4f} cycle, "
          f"{beyond} of {len(errors)} blocks beyond {NEAR_NULL} cycle, lock in block {lock}")

    # The assertion pins a known limitation so that a change in the estimator shows up.
    assert errors[-1] == pytest.approx(0.2275, abs=1e-4)
    assert (beyond, len(errors), lock) == (6, 13, 11)


def test_l2c_carrier_leaves_costas_null_after_top_phase():
    # top_phase continued to 48 blocks with fresh noise after its 16, so the
    # phase can be followed out of the null
    setup = top_phase_setup()
    model, history = run_case(setup["sats"], PHASE_BLOCKS, setup["noise_sigma"], setup["seed"],
                              first_blocks=setup["blocks"])
    errors, lock, beyond, last = phase_figures(model, history, PHASE_CHANNEL)
    print(f"\nL2C carrier, top_phase to {PHASE_BLOCKS} blocks: final phase error {errors[-1]:+.4f} cycle, "
          f"{beyond} of {len(errors)} blocks beyond {NEAR_NULL} cycle, lock in block {lock}, "
          f"below {SETTLED_PHASE} cycle from block {last + 1} ({last + 1 - lock} blocks after lock)")

    # The assertion pins a known limitation so that a change in the estimator shows up.
    assert errors[-1] == pytest.approx(-0.0136, abs=1e-4)
    assert (beyond, len(errors), lock, last + 1) == (9, 45, 11, 21)


# L2C code error when L5 joins

def test_l2c_code_error_left_when_l5_joins():
    # L2C's replica starts 0.2 chip ahead, so L2C carries a code error of its
    # own when it and L5 enter the lock set in the same round
    model, history = run_case([join_satellite()], JOIN_BLOCKS, 1.5, 9009, l2c_offset=L2C_OFFSET)
    lock, initial, within, left, span = join_figures(model, history, 0)
    print("\n" + join_line("L5 joining", lock, initial, within, left, span))

    assert gen_cases.lock_blocks(model)[(0, 2)] == lock
    # The assertion pins a known limitation so that a change in the estimator shows up.
    assert initial == pytest.approx(-0.1999, abs=1e-4)
    assert (lock, within, span) == (4, None, 35)
    assert left == pytest.approx(0.9655, abs=1e-4)


def test_l2c_code_error_without_l5():
    model, history = run_case([join_satellite(l5=False)], JOIN_BLOCKS, 1.5, 9009, l2c_offset=L2C_OFFSET)
    lock, initial, within, left, span = join_figures(model, history, 0)
    print("\n" + join_line("no L5", lock, initial, within, left, span))

    # The assertion pins the reference for the figure with L5, so that a change in the estimator shows up.
    assert initial == pytest.approx(-0.1999, abs=1e-4)
    assert (lock, within, span) == (4, 10, 35)
    assert left == pytest.approx(0.0716, abs=1e-4)
