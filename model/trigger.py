# ---------------------------------------------------------------------------
# trigger.py  Bit-accurate reference model of the trigger core
# ---------------------------------------------------------------------------

import math
from collections import deque
from dataclasses import dataclass
from fractions import Fraction

ROADS = 4
X = (3, 5, 7, 9)
XS = (4, 8)
U = (21, 13, 9, 7)

QUADRANTS = 4
SEGMENTS = 12
SEGMENT_BITS = 22
CAND_BITS = 105
LINE_WORDS = 256
ZBINS = 8
ZWINDOW = 16
SQ_OVERFLOW = 16383
LSB_PER_DEGREE = 4096 / 90

# name, low bit, width, signed
CAND_FIELDS = (
    ("valid", 0, 1, False),
    ("amask", 1, 4, False),
    ("smask", 5, 2, False),
    ("phi0", 7, 14, True),
    ("curv", 21, 12, True),
    ("res", 33, 12, False),
    ("zorig", 45, 10, True),
    ("time", 55, 8, False),
    ("sd", 63, 12, True),
    ("su", 75, 16, True),
    ("sq", 91, 14, False),
)


# ---------------------------------------------------------------------------
# Integer helpers
# ---------------------------------------------------------------------------

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def popcount(mask):
    return bin(mask).count("1")


def round_nearest(value):
    # Halves round up (toward plus infinity).
    return math.floor(Fraction(value) + Fraction(1, 2))


# ---------------------------------------------------------------------------
# Configuration
# ---------------------------------------------------------------------------

@dataclass
class PartitionConfig:
    inv: list
    road: list
    dscale: list
    zscale: list
    zlim: int
    run: int = 1


@dataclass
class TopConfig:
    l1_delay: int = 1
    asym_thr: int = 255
    center: int = 0x18
    bg_thr: int = 127
    run: int = 1
    line_a: list = None
    line_b: list = None

    def __post_init__(self):
        if self.line_a is None:
            self.line_a = line_table()
        if self.line_b is None:
            self.line_b = line_table()


def default_partition_config():
    # All-slot-0, all-slot-1 and every two-and-two split of the axial slots.
    roads = [0x0, 0xF, 0xC, 0x3, 0xA, 0x5, 0x6, 0x9]
    return PartitionConfig(
        inv=inverse_table(),
        road=roads[:ROADS],
        dscale=[32] * 6,
        zscale=[48, 96],
        zlim=320,
        run=1,
    )


# ---------------------------------------------------------------------------
# Segments
# ---------------------------------------------------------------------------

def pack_segment(valid, left_right, drift_time, azimuth):
    if not (0 <= drift_time <= 255 and 0 <= azimuth <= 4095):
        raise ValueError(f"segment field out of range: drift {drift_time}, azimuth {azimuth}")
    return (valid & 1) << 21 | (left_right & 1) << 20 | drift_time << 12 | azimuth


def unpack_segment(word):
    return (word >> 21) & 1, (word >> 20) & 1, (word >> 12) & 0xFF, word & 0xFFF


def pack_segments(segs):
    if len(segs) != SEGMENTS:
        raise ValueError("a quadrant carries 12 segments")
    bus = 0
    for k, word in enumerate(segs):
        bus |= (word & ((1 << SEGMENT_BITS) - 1)) << (SEGMENT_BITS * k)
    return bus


def unpack_segments(bus):
    mask = (1 << SEGMENT_BITS) - 1
    return [(bus >> (SEGMENT_BITS * k)) & mask for k in range(SEGMENTS)]


def empty_segments():
    return [0] * SEGMENTS


# ---------------------------------------------------------------------------
# Drift correction (P2)
# ---------------------------------------------------------------------------

def drift_correction(drift_time, dscale):
    return (drift_time * dscale) >> 6


def corrected_azimuth(azimuth, left_right, drift_time, dscale):
    correction = drift_correction(drift_time, dscale)
    return azimuth + correction if left_right else azimuth - correction


def correct_segments(words, dscale):
    valid = []
    drift = []
    phi = []
    for k, word in enumerate(words):
        hit, left_right, drift_time, azimuth = unpack_segment(word)
        valid.append(hit)
        drift.append(drift_time)
        phi.append(corrected_azimuth(azimuth, left_right, drift_time, dscale[k >> 1]))
    return valid, drift, phi


# ---------------------------------------------------------------------------
# Circle fit of one road (P3 to P8)
# ---------------------------------------------------------------------------

def road_segments(sel):
    return [2 * layer + ((sel >> layer) & 1) for layer in range(4)]


def road_mask(sel, valid):
    mask = 0
    for layer, k in enumerate(road_segments(sel)):
        mask |= valid[k] << layer
    return mask


def circle_sums(mask, points):
    s1 = 0
    s2 = 0
    for layer in range(4):
        if (mask >> layer) & 1:
            s1 += points[layer]
            s2 += X[layer] * points[layer]
    return s1, s2


def circle_reference(mask, points):
    for layer in range(4):
        if (mask >> layer) & 1:
            return points[layer]
    return 0


def centred_points(mask, points, ref):
    return [points[layer] - ref if (mask >> layer) & 1 else 0 for layer in range(4)]


def circle_fit(inverse, s1, s2):
    i00, i01, i11 = inverse
    big_a = i00 * s1 + i01 * s2
    big_b = i01 * s1 + i11 * s2
    a = sat((big_a + 128) >> 8, 20)
    b = sat((big_b + 128) >> 8, 20)
    return big_a, big_b, a, b


def circle_deviations(mask, centred, ac, b):
    deviations = []
    for layer in range(4):
        if (mask >> layer) & 1:
            deviations.append(sat((16 * centred[layer] - ac - b * X[layer] + 2) >> 2, 9))
        else:
            deviations.append(0)
    return deviations


def circle_residual(deviations):
    return usat(sum(r * r for r in deviations), 12)


def fit_road(sel, valid, phi, inv):
    mask = road_mask(sel, valid)
    points = [phi[k] for k in road_segments(sel)]
    ref = circle_reference(mask, points)
    centred = centred_points(mask, points, ref)
    s1, s2 = circle_sums(mask, centred)
    big_a, big_b, ac, b = circle_fit(inv[mask], s1, s2)
    a = ac + 16 * ref
    deviations = circle_deviations(mask, centred, ac, b)
    hits = popcount(mask)
    return {
        "sel": sel, "mask": mask, "n": hits, "eligible": int(hits >= 3),
        "points": points, "ref": ref, "q": centred, "S1": s1, "S2": s2, "A": big_a, "B": big_b,
        "ac": ac, "a": a, "b": b, "r": deviations, "res": circle_residual(deviations),
    }


# ---------------------------------------------------------------------------
# Road selection (P9)
# ---------------------------------------------------------------------------

def select_road(roads):
    ranking = [(-road["eligible"], -road["n"], road["res"], j) for j, road in enumerate(roads)]
    return min(ranking)[3]


# ---------------------------------------------------------------------------
# Stereo choice and z origin (P8 to P11)
# ---------------------------------------------------------------------------

STEREO_PAIRS = ((8, 10), (8, 11), (9, 10), (9, 11))


def stereo_z(phi, a, b, x, zscale):
    dphi = sat(16 * phi - a - b * x, 16)
    return dphi, sat((dphi * zscale) >> 8, 11)


def stereo_choice(valid, phi, a, b, zscale, zlim):
    z = {}
    dphi = {}
    good = {}
    for k in range(8, 12):
        superlayer = (k - 8) >> 1
        dphi[k], z[k] = stereo_z(phi[k], a, b, XS[superlayer], zscale[superlayer])
        good[k] = int(bool(valid[k]) and abs(z[k]) <= zlim)

    chosen = None
    for p, q in STEREO_PAIRS:
        if good[p] and good[q]:
            if chosen is None or abs(z[p] - z[q]) < abs(z[chosen[0]] - z[chosen[1]]):
                chosen = (p, q)

    if chosen is not None:
        smask = 0b11
        zorig = sat(2 * z[chosen[0]] - z[chosen[1]], 10)
    elif good[8] or good[9]:
        smask, zorig = 0b01, 0
    elif good[10] or good[11]:
        smask, zorig = 0b10, 0
    else:
        smask, zorig = 0b00, 0
    return {"smask": smask, "zorig": zorig, "pair": chosen, "z": z, "dphi": dphi, "good": good}


# ---------------------------------------------------------------------------
# Event time and line partial sums (P10, P11)
# ---------------------------------------------------------------------------

def event_time(sel, mask, drift):
    times = [drift[k] for layer, k in enumerate(road_segments(sel)) if (mask >> layer) & 1]
    return min(times, default=255)


def line_partial_sums(mask, points, a):
    intercept = sat((a + 8) >> 4, 14)
    offsets = [sat(points[layer] - intercept, 10) if (mask >> layer) & 1 else 0
               for layer in range(4)]
    sd = sum(offsets)
    su = sum(U[layer] * offsets[layer] for layer in range(4))
    sq = usat(sum(d * d for d in offsets), 14)
    return intercept, offsets, sd, su, sq


# ---------------------------------------------------------------------------
# Candidate format (P11)
# ---------------------------------------------------------------------------

def pack_candidate(fields):
    bits = 0
    for name, low, width, _ in CAND_FIELDS:
        bits |= to_unsigned(fields[name], width) << low
    return bits


def unpack_candidate(bits):
    fields = {}
    for name, low, width, signed in CAND_FIELDS:
        value = (bits >> low) & ((1 << width) - 1)
        fields[name] = to_signed(value, width) if signed else value
    fields["bits"] = bits
    return fields


# ---------------------------------------------------------------------------
# Quadrant fitter
# ---------------------------------------------------------------------------

def fit_quadrant(seg_bus, cfg):
    valid, drift, phi = correct_segments(unpack_segments(seg_bus), cfg.dscale)
    roads = [fit_road(sel, valid, phi, cfg.inv) for sel in cfg.road]
    winner = select_road(roads)
    road = roads[winner]

    stereo = stereo_choice(valid, phi, road["a"], road["b"], cfg.zscale, cfg.zlim)
    intercept, offsets, sd, su, sq = line_partial_sums(road["mask"], road["points"], road["a"])

    cand = {
        "valid": int(bool(road["eligible"] and cfg.run)),
        "amask": road["mask"],
        "smask": stereo["smask"],
        "phi0": intercept,
        "curv": sat(road["b"], 12),
        "res": road["res"],
        "zorig": stereo["zorig"],
        "time": event_time(road["sel"], road["mask"], drift),
        "sd": sd,
        "su": su,
        "sq": sq,
    }
    cand["bits"] = pack_candidate(cand)

    # debug
    cand.update({
        "road": winner, "sel": road["sel"], "n": road["n"], "eligible": road["eligible"],
        "a": road["a"], "b": road["b"], "A": road["A"], "B": road["B"],
        "S1": road["S1"], "S2": road["S2"], "r": road["r"], "d": offsets,
        "phi": phi, "z": stereo["z"], "good": stereo["good"], "pair": stereo["pair"],
        "roads": roads,
    })
    return cand


# ---------------------------------------------------------------------------
# Inverse tables
# ---------------------------------------------------------------------------

def inverse_entry(regressors):
    count = len(regressors)
    total = sum(regressors)
    squares = sum(v * v for v in regressors)
    det = count * squares - total * total
    return Fraction(squares, det), Fraction(-total, det), Fraction(count, det)


def inverse_table():
    table = []
    for mask in range(16):
        regressors = [X[layer] for layer in range(4) if (mask >> layer) & 1]
        if len(regressors) < 2:
            table.append((0, 0, 0))
            continue
        exact = inverse_entry(regressors)
        table.append(tuple(sat(round_nearest(value * 4096), 16) for value in exact))
    return table


def line_inverse(regressors):
    j00, j01, j11 = inverse_entry(regressors)
    return (usat(round_nearest(j00 * (1 << 12)), 10),
            sat(round_nearest(j01 * (1 << 19)), 12),
            usat(round_nearest(j11 * (1 << 19)), 10))


def line_regressors(amask_a, amask_b):
    side_a = [U[layer] for layer in range(4) if (amask_a >> layer) & 1]
    side_b = [-U[layer] for layer in range(4) if (amask_b >> layer) & 1]
    return side_a + side_b


def line_address(amask_a, amask_b):
    return (amask_b << 4) | amask_a


def pack_line_word(j00, j01, j11):
    return to_unsigned(j00, 10) | to_unsigned(j01, 12) << 10 | to_unsigned(j11, 10) << 22


def unpack_line_word(word):
    return word & 0x3FF, to_signed(word >> 10, 12), (word >> 22) & 0x3FF


def line_table():
    table = []
    for address in range(LINE_WORDS):
        amask_a = address & 0xF
        amask_b = address >> 4
        if popcount(amask_a) < 3 or popcount(amask_b) < 3:
            table.append(0)
            continue
        table.append(pack_line_word(*line_inverse(line_regressors(amask_a, amask_b))))
    return table


# ---------------------------------------------------------------------------
# Pair fit (T1 to T7)
# ---------------------------------------------------------------------------

def line_sums(cand_a, cand_b):
    count_b = popcount(cand_b["amask"])
    u_sum_b = sum(U[layer] for layer in range(4) if (cand_b["amask"] >> layer) & 1)
    offset = cand_b["phi0"] - cand_a["phi0"]
    clipped = sat(offset, 9)
    t1 = cand_a["sd"] + cand_b["sd"] + count_b * clipped
    t2 = cand_a["su"] - cand_b["su"] - u_sum_b * clipped
    t3 = cand_a["sq"] + cand_b["sq"] + 2 * clipped * cand_b["sd"] + count_b * clipped * clipped
    return {"D": offset, "Dc": clipped, "near": int(abs(offset) <= 255),
            "NB": count_b, "UB": u_sum_b, "t1": t1, "t2": t2, "t3": t3}


def line_fit(j00, j01, j11, t1, t2, t3):
    a_line = ((j00 * t1) << 7) + j01 * t2
    d_line = j01 * t1 + j11 * t2
    a8 = a_line >> 11
    d8 = d_line >> 11
    rss = usat(max(0, ((t3 << 8) - a8 * t1 - d8 * t2) >> 8), 20)
    return {"aL": a_line, "dL": d_line, "a8": a8, "d8": d8, "rss": rss}


def line_beats_circles(rss, res_a, res_b, count):
    dof_line = count - 2
    dof_circle = count - 4
    return 16 * rss * dof_circle < (res_a + res_b) * dof_line


def pair_fit(cand_a, cand_b, line_word, asym_thr):
    sums = line_sums(cand_a, cand_b)
    j00, j01, j11 = unpack_line_word(line_word)
    fit = line_fit(j00, j01, j11, sums["t1"], sums["t2"], sums["t3"])

    both = int(bool(cand_a["valid"] and cand_b["valid"]))
    count = popcount(cand_a["amask"]) + popcount(cand_b["amask"])
    no_overflow = cand_a["sq"] != SQ_OVERFLOW and cand_b["sq"] != SQ_OVERFLOW
    cosmic = int(bool(both and sums["near"] and no_overflow
                      and line_beats_circles(fit["rss"], cand_a["res"], cand_b["res"], count)))
    asym = int(bool(both and abs(cand_a["time"] - cand_b["time"]) > asym_thr))

    result = {"both": both, "near": sums["near"], "cosmic": cosmic, "asym": asym,
              "address": line_address(cand_a["amask"], cand_b["amask"]),
              "j00": j00, "j01": j01, "j11": j11, "dofL": count - 2, "dofC": count - 4}
    result.update(sums)
    result.update(fit)
    return result


# ---------------------------------------------------------------------------
# Z histogram, veto word and records
# ---------------------------------------------------------------------------

def z_counted(cand):
    return int(bool(cand["valid"]) and cand["smask"] == 0b11)


def z_bin(zorig):
    return (zorig + 512) >> 7


def background_flag(counts, center, bg_thr):
    off = sum(counts[b] for b in range(ZBINS) if not (center >> b) & 1)
    return off, int(off >= bg_thr)


def veto_word(pair_a, pair_b, bg, cands):
    flags = (pair_a["cosmic"] | pair_b["cosmic"] << 1 | pair_a["asym"] << 2
             | pair_b["asym"] << 3 | bg << 4)
    word = flags | int(flags != 0) << 5 | pair_a["both"] << 6 | pair_b["both"] << 7
    for n, cand in enumerate(cands):
        word |= cand["valid"] << (8 + n)
        word |= z_counted(cand) << (12 + n)
    return word


def record_word(cand):
    if not cand["valid"]:
        return 0
    return (1 << 31 | cand["amask"] << 27 | cand["smask"] << 25 | cand["time"] << 17
            | (to_unsigned(cand["curv"], 12) >> 5) << 10 | to_unsigned(cand["phi0"], 14) >> 4)


# ---------------------------------------------------------------------------
# Crossing model of trig_top
# ---------------------------------------------------------------------------

class TriggerModel:
    """Crossing-by-crossing model of trig_top in steady run."""

    def __init__(self, pcfg, tcfg):
        self.pcfg = pcfg
        self.tcfg = tcfg
        self.reset()

    def reset(self):
        self.window = deque()
        self.counts = [0] * ZBINS
        self.fill = 0

    def _count_z(self, cands):
        entries = [0] * ZBINS
        for cand in cands:
            if z_counted(cand):
                entries[z_bin(cand["zorig"])] += 1
        self.window.append(entries)
        for b in range(ZBINS):
            self.counts[b] += entries[b]
        if len(self.window) > ZWINDOW:
            oldest = self.window.popleft()
            for b in range(ZBINS):
                self.counts[b] -= oldest[b]

    def crossing(self, seg_buses):
        tcfg = self.tcfg
        cands = [fit_quadrant(bus, cfg) for bus, cfg in zip(seg_buses, self.pcfg)]

        # line memory port is idle while run is 0
        word_a = tcfg.line_a[line_address(cands[0]["amask"], cands[2]["amask"])] if tcfg.run else 0
        word_b = tcfg.line_b[line_address(cands[1]["amask"], cands[3]["amask"])] if tcfg.run else 0
        pair_a = pair_fit(cands[0], cands[2], word_a, tcfg.asym_thr)
        pair_b = pair_fit(cands[1], cands[3], word_b, tcfg.asym_thr)

        self._count_z(cands)
        off, bg = background_flag(self.counts, tcfg.center, tcfg.bg_thr)

        veto = veto_word(pair_a, pair_b, bg, cands) if tcfg.run else 0
        records = [record_word(cand) for cand in cands]
        self.fill = min(511, self.fill + 1)
        return {"cands": cands, "pair_a": pair_a, "pair_b": pair_b, "bg": bg, "off": off,
                "zbins": list(self.counts), "veto": veto, "records": records}

    def zbins(self):
        return list(self.counts)


# ---------------------------------------------------------------------------
# APB register map (clk domain)
# ---------------------------------------------------------------------------

CTRL = 0x0000
L1_DELAY = 0x0004
ASYM_THR = 0x0008
ZHIST_CFG = 0x000C
FILL = 0x0010
ZBIN_BASE = 0x0020
PARTITION_BASE = 0x1000
LINE_A_BASE = 0x2000
LINE_B_BASE = 0x2400


def partition_register(cfg_addr, roads):
    if cfg_addr < 0x40:
        entry = cfg_addr & 3
        return ("inv", cfg_addr >> 2, entry) if entry != 3 else None
    if 0x40 <= cfg_addr < 0x40 + roads:
        return ("road", cfg_addr - 0x40, None)
    if 0x50 <= cfg_addr <= 0x55:
        return ("dscale", cfg_addr - 0x50, None)
    if cfg_addr in (0x58, 0x59):
        return ("zscale", cfg_addr - 0x58, None)
    if cfg_addr == 0x5A:
        return ("zlim", None, None)
    return None


def blank_partition_config(roads):
    # Partition registers have no reset value, held here as zero.
    return PartitionConfig(inv=[(0, 0, 0)] * 16, road=[0] * roads, dscale=[0] * 6,
                           zscale=[0, 0], zlim=0, run=0)


class RegisterModel:
    """APB register map in the clk domain, with the run rules."""

    def __init__(self, roads=ROADS):
        self.roads = roads
        self.pcfg = [blank_partition_config(roads) for _ in range(QUADRANTS)]
        self.tcfg = TopConfig(line_a=[0] * LINE_WORDS, line_b=[0] * LINE_WORDS)
        self.model = None
        self.reset()

    def reset(self):
        # rst_n leaves the partition tables and the memory contents as they are
        self.tcfg.run = 0
        self.tcfg.l1_delay = 1
        self.tcfg.asym_thr = 255
        self.tcfg.center = 0x18
        self.tcfg.bg_thr = 0x7F
        for cfg in self.pcfg:
            cfg.run = 0
        if self.model is not None:
            self.model.reset()

    def trigger_model(self):
        if self.model is None:
            self.model = TriggerModel(self.pcfg, self.tcfg)
        return self.model

    def decode(self, addr):
        addr &= 0xFFFC
        if addr in (CTRL, L1_DELAY, ASYM_THR, ZHIST_CFG, FILL):
            return (addr, None)
        if ZBIN_BASE <= addr < ZBIN_BASE + 4 * ZBINS:
            return ("zbin", (addr - ZBIN_BASE) >> 2)
        if PARTITION_BASE <= addr < LINE_A_BASE:
            quadrant = (addr - PARTITION_BASE) >> 10
            target = partition_register((addr >> 2) & 0xFF, self.roads)
            return ("partition", (quadrant, target)) if target is not None else None
        if LINE_A_BASE <= addr < LINE_B_BASE:
            return ("line_a", (addr - LINE_A_BASE) >> 2)
        if LINE_B_BASE <= addr < LINE_B_BASE + 4 * LINE_WORDS:
            return ("line_b", (addr - LINE_B_BASE) >> 2)
        return None

    def write(self, addr, data):
        target = self.decode(addr)
        if target is None or target[0] in (FILL, "zbin"):
            return True
        kind, index = target
        data &= 0xFFFFFFFF

        if kind == CTRL:
            self.tcfg.run = data & 1
            for cfg in self.pcfg:
                cfg.run = data & 1
            return False

        if self.tcfg.run:
            return True

        if kind == L1_DELAY:
            if not 1 <= data <= 511:
                return True
            self.tcfg.l1_delay = data
        elif kind == ASYM_THR:
            self.tcfg.asym_thr = data & 0xFF
        elif kind == ZHIST_CFG:
            self.tcfg.center = data & 0xFF
            self.tcfg.bg_thr = (data >> 8) & 0x7F
        elif kind == "line_a":
            self.tcfg.line_a[index] = data
        elif kind == "line_b":
            self.tcfg.line_b[index] = data
        else:
            quadrant, (name, slot, entry) = index
            self._write_partition(self.pcfg[quadrant], name, slot, entry, data)
        return False

    @staticmethod
    def _write_partition(cfg, name, slot, entry, data):
        if name == "inv":
            values = list(cfg.inv[slot])
            values[entry] = to_signed(data, 16)
            cfg.inv[slot] = tuple(values)
        elif name == "road":
            cfg.road[slot] = data & 0xF
        elif name == "dscale":
            cfg.dscale[slot] = data & 0xFF
        elif name == "zscale":
            cfg.zscale[slot] = data & 0xFF
        else:
            cfg.zlim = data & 0x1FF

    def read(self, addr):
        target = self.decode(addr)
        if target is None:
            return 0, True
        kind, index = target
        tcfg = self.tcfg

        if kind == CTRL:
            value = tcfg.run
        elif kind == L1_DELAY:
            value = tcfg.l1_delay
        elif kind == ASYM_THR:
            value = tcfg.asym_thr
        elif kind == ZHIST_CFG:
            value = tcfg.bg_thr << 8 | tcfg.center
        elif kind == FILL:
            value = self.model.fill if self.model is not None else 0
        elif kind == "zbin":
            value = self.model.zbins()[index] if self.model is not None else 0
        elif kind == "line_a":
            value = tcfg.line_a[index]
        elif kind == "line_b":
            value = tcfg.line_b[index]
        else:
            quadrant, (name, slot, entry) = index
            value = self._read_partition(self.pcfg[quadrant], name, slot, entry)
        return value, False

    @staticmethod
    def _read_partition(cfg, name, slot, entry):
        if name == "inv":
            return to_unsigned(cfg.inv[slot][entry], 16)
        if name == "road":
            return cfg.road[slot]
        if name == "dscale":
            return cfg.dscale[slot]
        if name == "zscale":
            return cfg.zscale[slot]
        return cfg.zlim


def partition_address(quadrant, cfg_addr):
    return PARTITION_BASE + 0x400 * quadrant + 4 * cfg_addr


def config_writes(pcfg, tcfg, roads=ROADS):
    """APB (address, data) writes that load pcfg and tcfg; CTRL last."""
    writes = []
    for quadrant, cfg in enumerate(pcfg):
        for mask, entries in enumerate(cfg.inv):
            for entry, value in enumerate(entries):
                writes.append((partition_address(quadrant, 4 * mask + entry), to_unsigned(value, 16)))
        for j in range(roads):
            writes.append((partition_address(quadrant, 0x40 + j), cfg.road[j]))
        for layer in range(6):
            writes.append((partition_address(quadrant, 0x50 + layer), cfg.dscale[layer]))
        writes.append((partition_address(quadrant, 0x58), cfg.zscale[0]))
        writes.append((partition_address(quadrant, 0x59), cfg.zscale[1]))
        writes.append((partition_address(quadrant, 0x5A), cfg.zlim))
    for i in range(LINE_WORDS):
        writes.append((LINE_A_BASE + 4 * i, tcfg.line_a[i]))
        writes.append((LINE_B_BASE + 4 * i, tcfg.line_b[i]))
    writes.append((L1_DELAY, tcfg.l1_delay))
    writes.append((ASYM_THR, tcfg.asym_thr))
    writes.append((ZHIST_CFG, tcfg.bg_thr << 8 | tcfg.center))
    writes.append((CTRL, tcfg.run))
    return writes


# ---------------------------------------------------------------------------
# Track geometry
# ---------------------------------------------------------------------------

def local_lsb(global_degrees, quadrant):
    local = (global_degrees - 90 * quadrant + 180) % 360 - 180
    return local * LSB_PER_DEGREE


def _drift_list(drift):
    return list(drift) if isinstance(drift, (list, tuple)) else [drift] * 6


def hit_segment(true_lsb, drift_time, dscale, left_right=None):
    """Segment whose corrected azimuth is true_lsb rounded to the nearest LSB."""
    target = round_nearest(Fraction(true_lsb))
    correction = drift_correction(drift_time, dscale)
    choices = (1, 0) if left_right is None else (left_right,)
    for side in choices:
        wire = target - correction if side else target + correction
        if 0 <= wire <= 4095:
            return pack_segment(1, side, drift_time, wire)
    raise ValueError(f"azimuth {target} with correction {correction} is outside the quadrant")


def _segments_from_curve(azimuth_lsb, z_at, drift, cfg, slots, left_right):
    drift = _drift_list(drift)
    words = empty_segments()
    for layer in range(4):
        k = 2 * layer + ((slots >> layer) & 1)
        words[k] = hit_segment(azimuth_lsb(X[layer]), drift[layer], cfg.dscale[layer], left_right)
    if z_at is not None:
        for superlayer in range(2):
            layer = 4 + superlayer
            x = XS[superlayer]
            # stereo azimuth shift of 16 * z / zscale LSB gives back z in the fitter
            shift = 16 * z_at(x) / cfg.zscale[superlayer]
            k = 2 * layer + ((slots >> layer) & 1)
            words[k] = hit_segment(azimuth_lsb(x) + shift, drift[layer], cfg.dscale[layer], left_right)
    return words


def track_from_beamline(quadrant, phi0_deg, curvature, drift=0, cfg=None, slots=0,
                        z0=None, dip=0.0, left_right=None):
    """12 segment words of a circle through the origin.

    phi0_deg is the global direction at the origin and curvature the inverse radius in
    units of 1/x, positive toward increasing azimuth. drift is one drift time or six.
    Bit L of slots puts superlayer L's hit in slot 1. With z0 given, stereo hits are
    added at z = z0 + dip * x.
    """
    cfg = cfg or default_partition_config()

    def azimuth_lsb(x):
        return local_lsb(phi0_deg + math.degrees(math.asin(curvature * x / 2)), quadrant)

    z_at = None if z0 is None else (lambda x: z0 + dip * x)
    return _segments_from_curve(azimuth_lsb, z_at, drift, cfg, slots, left_right)


def straight_track(theta_deg, impact, drift=0, cfg=None, slots=0, z0=None, dip=0.0,
                   left_right=None):
    """Segment words of a straight line at distance impact (units of x) from the beamline.

    The side that theta_deg points into is side A (local azimuth theta + asin(impact / x)),
    the opposite quadrant side B (theta - asin(impact / x)). Returns {quadrant: words}.
    """
    cfg = cfg or default_partition_config()
    side_a = int((theta_deg % 360) // 90)
    side_b = (side_a + 2) % 4
    tracks = {}
    for quadrant, sign in ((side_a, 1), (side_b, -1)):
        base = theta_deg + (0 if sign > 0 else 180)

        def azimuth_lsb(x, base=base, sign=sign):
            return local_lsb(base + sign * math.degrees(math.asin(impact / x)), quadrant)

        z_at = None
        if z0 is not None:
            def z_at(x, sign=sign):
                return z0 + sign * dip * math.sqrt(x * x - impact * impact)
        tracks[quadrant] = _segments_from_curve(azimuth_lsb, z_at, drift, cfg, slots, left_right)
    return tracks
