#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# selftest.py  Directed checks of the trigger reference model
# ---------------------------------------------------------------------------

import os
import random
import sys
import time
import traceback

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import trigger as model  # noqa: E402
from trigger import (  # noqa: E402
    U, LINE_A_BASE, LINE_B_BASE, L1_DELAY, ASYM_THR, ZHIST_CFG, FILL, CTRL,
    TopConfig, TriggerModel, RegisterModel, default_partition_config, empty_segments,
    fit_quadrant, pack_segment, pack_segments, pair_fit, line_address, line_table,
    straight_track, track_from_beamline, hit_segment, unpack_line_word, inverse_table,
    partition_address, config_writes, record_word, unpack_candidate,
)

# SELFTEST_FLIP_SIGN=1 loads the line memories with +u on side B, the wrong sign,
# so that the cosmic checks must fail.
FLIP_SIGN = os.environ.get("SELFTEST_FLIP_SIGN", "0") == "1"

CFG = default_partition_config()
results = []


def check(name, condition, detail=""):
    results.append((name, bool(condition), detail))


def unsigned_line_table():
    table = []
    for address in range(256):
        amask_a = address & 0xF
        amask_b = address >> 4
        if model.popcount(amask_a) < 3 or model.popcount(amask_b) < 3:
            table.append(0)
            continue
        regressors = [U[layer] for layer in range(4) if (amask_a >> layer) & 1]
        regressors += [U[layer] for layer in range(4) if (amask_b >> layer) & 1]
        table.append(model.pack_line_word(*model.line_inverse(regressors)))
    return table


LINE_WORDS = unsigned_line_table() if FLIP_SIGN else line_table()


def fit(words):
    return fit_quadrant(pack_segments(words), CFG)


def pair(cand_a, cand_b, table=None):
    table = table or LINE_WORDS
    return pair_fit(cand_a, cand_b, table[line_address(cand_a["amask"], cand_b["amask"])], 255)


def top_model(line_words=None):
    tcfg = TopConfig(line_a=list(line_words or LINE_WORDS), line_b=list(line_words or LINE_WORDS))
    return TriggerModel([default_partition_config() for _ in range(4)], tcfg)


# ---------------------------------------------------------------------------
# DR-1 road choice and false cosmics
# ---------------------------------------------------------------------------

def test_dr1():
    words = empty_segments()
    for layer, azimuth in enumerate((509, 521, 529, 541)):
        words[2 * layer] = pack_segment(1, 0, 0, azimuth)
    cand = fit(words)
    check("DR-1 four-hit road wins",
          cand["valid"] and cand["amask"] == 0xF and cand["sel"] == 0x0,
          f"road {cand['road']} sel {cand['sel']:#x} amask {cand['amask']:#x} res {cand['res']}")

    # least residual alone would have taken a two-hit road
    least = min(cand["roads"], key=lambda road: road["res"])
    check("DR-1 a road with fewer hits has the lower residual",
          least["n"] < 4 and least["res"] < cand["res"],
          f"least res {least['res']} with {least['n']} hits, winner res {cand['res']}")

    trigger = top_model()
    empty = trigger.crossing([pack_segments(empty_segments())] * 4)
    check("DR-1 empty pair not cosmic",
          not empty["pair_a"]["cosmic"] and not empty["pair_b"]["cosmic"] and empty["veto"] == 0,
          f"veto {empty['veto']:#06x}")

    single = empty_segments()
    single[2] = pack_segment(1, 1, 0, 700)
    one_hit = trigger.crossing([pack_segments(single)] * 4)
    check("DR-1 one hit per quadrant not cosmic",
          not any(c["valid"] for c in one_hit["cands"]) and one_hit["veto"] == 0,
          f"veto {one_hit['veto']:#06x}")


# ---------------------------------------------------------------------------
# DR-2 stereo choice
# ---------------------------------------------------------------------------

def test_dr2():
    z_origin = 40
    dip = 5.0
    # track in S0 slot 0 and S1 slot 1, background in S1 slot 0
    words = track_from_beamline(0, 3.0, 0.004, cfg=CFG, slots=0b100000, z0=z_origin, dip=dip)
    track = fit(words)
    circle_lsb = track["a"] / 16 + track["b"] / 16 * 8
    words[10] = hit_segment(circle_lsb + 16 * -200 / CFG.zscale[1], 0, CFG.dscale[5])
    cand = fit(words)
    check("DR-2 track z chosen over background",
          cand["pair"] == (8, 11) and cand["smask"] == 0b11 and abs(cand["zorig"] - z_origin) <= 6,
          f"pair {cand['pair']} smask {cand['smask']:02b} zorig {cand['zorig']} z {cand['z']}")
    blind = model.sat(2 * cand["z"][8] - cand["z"][10], 10)
    check("DR-2 background pair gives another z bin",
          model.z_bin(blind) != model.z_bin(cand["zorig"]), f"blind zorig {blind}")

    cases = (("S1 empty", (10, 11), 0b01), ("S0 empty", (8, 9), 0b10),
             ("both empty", (8, 9, 10, 11), 0b00))
    for label, cleared, smask in cases:
        trial = list(words)
        for k in cleared:
            trial[k] = 0
        cand = fit(trial)
        check(f"DR-2 {label} gives smask {smask:02b}", cand["smask"] == smask and cand["zorig"] == 0,
              f"smask {cand['smask']:02b} zorig {cand['zorig']}")


# ---------------------------------------------------------------------------
# DR-7 signed corrected azimuth
# ---------------------------------------------------------------------------

def test_dr7():
    dscale = [64] * 6
    check("DR-7 azimuth 3 less 6 gives -3", model.corrected_azimuth(3, 0, 6, 64) == -3)

    cfg = default_partition_config()
    cfg.dscale = dscale
    words = empty_segments()
    words[0] = pack_segment(1, 0, 6, 3)
    words[2] = pack_segment(1, 1, 6, 4093)
    cand = fit_quadrant(pack_segments(words), cfg)
    check("DR-7 both ends of the quadrant", cand["phi"][0] == -3 and cand["phi"][2] == 4099,
          f"phi {cand['phi'][0]} and {cand['phi'][2]}")

    # a track at the low edge keeps a small residual through negative azimuths
    words = track_from_beamline(0, -0.05, 0.0, drift=[10] * 6, cfg=cfg)
    cand = fit_quadrant(pack_segments(words), cfg)
    check("DR-7 track across the edge fits", cand["valid"] and cand["res"] < 16 and cand["phi0"] < 0,
          f"phi0 {cand['phi0']} res {cand['res']} phi {cand['phi'][:8:2]}")


# ---------------------------------------------------------------------------
# Cosmic against beamline pair
# ---------------------------------------------------------------------------

def unsigned_compare(cand_a, cand_b):
    # exact arithmetic, because the unsigned inverse does not fit the memory word
    sums = model.line_sums(cand_a, cand_b)
    regressors = [U[layer] for layer in range(4) if (cand_a["amask"] >> layer) & 1]
    regressors += [U[layer] for layer in range(4) if (cand_b["amask"] >> layer) & 1]
    j00, j01, j11 = model.inverse_entry(regressors)
    t1 = sums["t1"]
    t2 = cand_a["su"] + cand_b["su"] + sums["UB"] * sums["Dc"]
    rss = sums["t3"] - (j00 * t1 + j01 * t2) * t1 - (j01 * t1 + j11 * t2) * t2
    return rss, model.line_beats_circles(rss, cand_a["res"], cand_b["res"], len(regressors))


def test_cosmic():
    tracks = straight_track(5.0, 0.05, cfg=CFG)
    cand_a = fit(tracks[0])
    cand_b = fit(tracks[2])
    spread = [cand_a["phi"][k] - cand_a["phi0"] for k in (0, 2, 4, 6)]
    result = pair(cand_a, cand_b)
    check("cosmic through quadrants 0 and 2 flagged",
          set(tracks) == {0, 2} and result["cosmic"] and result["rss"] <= 16
          and 16 * result["rss"] < min(cand_a["res"], cand_b["res"]),
          f"deviations {spread} rss {result['rss']} res {cand_a['res']} {cand_b['res']}")

    rss, flagged = unsigned_compare(cand_a, cand_b)
    check("cosmic not flagged with unsigned side-B sums",
          not flagged and rss > 100 * max(1, result["rss"]),
          f"unsigned rss {float(rss):.0f}")

    for sign in (-1, 1):
        side_a = fit(track_from_beamline(0, 5.0, 0.006, cfg=CFG))
        side_b = fit(track_from_beamline(2, 185.0, sign * 0.006, cfg=CFG))
        result = pair(side_a, side_b)
        check(f"back-to-back beamline pair not cosmic (side B curvature {sign:+d})",
              result["both"] and result["near"] and not result["cosmic"]
              and side_a["sq"] != model.SQ_OVERFLOW and side_b["sq"] != model.SQ_OVERFLOW,
              f"rss {result['rss']} res {side_a['res']} {side_b['res']}"
              f" curv {side_a['curv']} {side_b['curv']}")

    trigger = top_model()
    buses = [pack_segments(empty_segments())] * 4
    buses[0] = pack_segments(tracks[0])
    buses[2] = pack_segments(tracks[2])
    crossing = trigger.crossing(buses)
    expected = 1 << 0 | 1 << 5 | 1 << 6 | 1 << 8 | 1 << 10
    check("cosmic veto word", crossing["veto"] == expected,
          f"veto {crossing['veto']:#06x}, expected {expected:#06x}")


# ---------------------------------------------------------------------------
# Z histogram window and records
# ---------------------------------------------------------------------------

def test_zhist_and_records():
    trigger = top_model()
    trigger.tcfg.bg_thr = 3
    outer = pack_segments(track_from_beamline(1, 120.0, 0.0, cfg=CFG, z0=300, dip=0.0))
    quiet = pack_segments(empty_segments())
    flags = []
    for crossing in range(20):
        bus = outer if crossing < 3 else quiet
        flags.append(trigger.crossing([quiet, bus, quiet, quiet])["bg"])
    expected = [0, 0] + [1] * 14 + [0] * 4
    check("z histogram window of 16 crossings", flags == expected and sum(trigger.zbins()) == 0,
          f"bg flags {flags}")

    cand = fit(track_from_beamline(0, 30.0, 0.004, drift=7, cfg=CFG))
    word = record_word(cand)
    fields = unpack_candidate(cand["bits"])
    same = all(fields[name] == cand[name] for name, *_ in model.CAND_FIELDS)
    check("candidate and record packing",
          same and word >> 31 == 1 and (word >> 27) & 0xF == cand["amask"]
          and (word >> 17) & 0xFF == cand["time"] == 7 and word & 0x3FF == (cand["phi0"] >> 4) & 0x3FF,
          f"record {word:#010x}")


# ---------------------------------------------------------------------------
# Register map and run rules
# ---------------------------------------------------------------------------

def test_registers():
    regs = RegisterModel()
    check("reset values",
          [regs.read(address)[0] for address in (CTRL, L1_DELAY, ASYM_THR, ZHIST_CFG, FILL)]
          == [0, 1, 255, 0x7F18, 0])

    refused = [regs.write(L1_DELAY, value) for value in (0, 512)]
    accepted = [not regs.write(L1_DELAY, value) for value in (511, 1)]
    check("L1_DELAY 0 and 512 refused, 1 and 511 taken",
          all(refused) and all(accepted) and regs.read(L1_DELAY) == (1, False))

    check("read-only and unmapped refused",
          regs.write(FILL, 5) and regs.write(0x0014, 1) and regs.read(0x0014) == (0, True)
          and regs.write(partition_address(0, 0x03), 1) and regs.write(partition_address(0, 0xFF), 1)
          and regs.write(partition_address(0, 0x48), 1) and regs.read(0x2800) == (0, True))

    for address, data in config_writes([default_partition_config() for _ in range(4)], TopConfig()):
        if regs.write(address, data):
            check("configuration load", False, f"write {address:#06x} refused")
            return
    check("run set in every partition", all(cfg.run for cfg in regs.pcfg) and regs.read(CTRL)[0] == 1)

    targets = [partition_address(2, 0x3C), partition_address(1, 0x40), partition_address(3, 0x52),
               partition_address(0, 0x59), partition_address(0, 0x5A), LINE_A_BASE + 4 * 0xFF,
               LINE_B_BASE + 4 * 0x77, L1_DELAY, ASYM_THR, ZHIST_CFG]
    before = [regs.read(address) for address in targets]
    errors = [regs.write(address, 0x0000005A) for address in targets]
    after = [regs.read(address) for address in targets]
    check("table writes refused while run is 1", all(errors) and before == after,
          f"errors {errors}")

    # written values reach the crossing model
    trigger = regs.trigger_model()
    reference = top_model(line_table())
    tracks = straight_track(5.0, 0.05, cfg=CFG)
    buses = [pack_segments(tracks.get(n, empty_segments())) for n in range(4)]
    check("register-loaded model matches direct configuration",
          trigger.crossing(buses)["veto"] == reference.crossing(buses)["veto"]
          and regs.read(FILL) == (1, False))

    regs.write(CTRL, 0)
    idle = trigger.crossing(buses)
    check("run 0 gives idle veto and invalid candidates",
          idle["veto"] == 0 and not any(c["valid"] for c in idle["cands"])
          and not regs.write(partition_address(2, 0x3C), 0x1234)
          and regs.read(partition_address(2, 0x3C)) == (0x1234, False))


# ---------------------------------------------------------------------------
# Tables and throughput
# ---------------------------------------------------------------------------

def test_tables():
    words = [unpack_line_word(word) for word in line_table() if word]
    maxima = (max(w[0] for w in words), max(abs(w[1]) for w in words), max(w[2] for w in words))
    check("line table maxima", maxima == (706, 1612, 877) and len(words) == 25, f"maxima {maxima}")

    inverse = inverse_table()
    exact = [(8397, -1229, 205), (32767, -16384, 2048)]
    check("inverse table entries", inverse[0xF] == exact[0] and inverse[0xC] == exact[1]
          and inverse[0x1] == (0, 0, 0), f"mask 15 {inverse[0xF]}, mask 12 {inverse[0xC]}")


def test_speed():
    generator = random.Random(11)
    buses = []
    for _ in range(2000):
        for quadrant in range(4):
            words = [pack_segment(generator.random() < 0.8, generator.getrandbits(1),
                                  generator.getrandbits(8), generator.getrandbits(12))
                     for _ in range(12)]
            buses.append(pack_segments(words))
    start = time.perf_counter()
    for bus in buses:
        fit_quadrant(bus, CFG)
    elapsed = time.perf_counter() - start
    check("4 x 2000 fits under 10 s", elapsed < 10.0, f"{elapsed:.2f} s")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    tests = (test_dr1, test_dr2, test_dr7, test_cosmic, test_zhist_and_records,
             test_registers, test_tables, test_speed)
    for test in tests:
        try:
            test()
        except Exception:
            check(test.__name__, False, traceback.format_exc().strip().splitlines()[-1])

    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}" + (f"  ({detail})" if detail else ""))
    failures = sum(1 for _, passed, _ in results if not passed)
    print(f"{len(results) - failures} passed, {failures} failed"
          + ("  [SELFTEST_FLIP_SIGN=1]" if FLIP_SIGN else ""))
    return 1 if failures or not results else 0


if __name__ == "__main__":
    sys.exit(main())
