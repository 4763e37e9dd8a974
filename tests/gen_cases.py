# ============================================================================
# gen_cases.py  Bench stimulus and expected output from the model
# ============================================================================
"""Writes tests/cases/<run>/ for the top-level testbench.

Usage: python3 tests/gen_cases.py [--candidates K] [--out DIR]
"""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import mvr_model as model                       # noqa: E402
from mvr_model import Weights, DEFAULT_WEIGHTS  # noqa: E402

BLOCKS = model.BLOCKS
BEATS  = model.BEATS
MAGIC  = 0x4D565254
NONE   = 0xFFFFFFFF

# array sizes of the bench
MAX_BEATS  = 16384
MAX_EXPECT = 4096
MAX_PLAN   = 64

# ----------------------------------------------------------------------------
# Weight sets
# ----------------------------------------------------------------------------

APB_WEIGHTS    = Weights(9, 40, 60)
RESET_WEIGHTS  = Weights(7, 24, 90)
STATUS_WEIGHTS = Weights(5, 30, 100)
TEST_WEIGHTS   = Weights(6, 20, 70)
SWEEP_NEW      = Weights(20, 60, 200)
SWEEP_AFTER    = Weights(2, 8, 40)
CHANGES        = (Weights(12, 48, 150), Weights(1, 2, 250), Weights(25, 100, 30),
                  Weights(3, 200, 12))
EXTREMES       = (model.EXTREME_WEIGHTS, Weights(0, 255, 255), Weights(31, 0, 255),
                   Weights(31, 255, 0), Weights(0, 0, 0))

# vectors of the uniform tiles and the far tile
UNIFORM_VECTORS = ((-200, -100), (-100, 100), (0, -120), (100, 50), (200, -50), (-150, 0),
                   (150, 120), (50, -20))
EXTREME_GOOD    = (-37, 21)
FAR_VECTOR      = (200, -100)
NEAR_ERROR      = 300

# uniform strip of the strip run
UNIFORM_TILES   = 7
ROW_HOLD        = 1000
LAST_RELEASES   = (228, 232, 236, 240, 244, 248)


def register(weights):
    """WEIGHTS register word: w_amb 4:0, lambda 15:8, trunc 23:16."""
    return weights.w_amb | weights.lam << 8 | weights.trunc << 16

# ----------------------------------------------------------------------------
# Tiles and beats
# ----------------------------------------------------------------------------


def field(seed, tiles, tiles_per_strip, K):
    return [cands for cands, _, _ in
            model.synthetic_field(seed, tiles, tiles_per_strip=tiles_per_strip, K=K)]


def strip_beats(tiles, first=True, last=True):
    beats = []
    for n, cands in enumerate(tiles):
        beats += model.tile_beats(cands, first and n == 0, last and n == len(tiles) - 1)
    return beats


def set_tlast(beats, n, tlast):
    tdata, _, tuser = beats[n]
    beats[n] = (tdata, tlast, tuser)


def set_tuser(beats, n, tuser):
    tdata, tlast, _ = beats[n]
    beats[n] = (tdata, tlast, tuser)


def random_tile(rng, candidate):
    return [[candidate(rng) for _ in range(8)] for _ in range(BLOCKS)]


def uniform_tile(rng, turn):
    """Every block holds the same eight vectors, turned by turn places, with low errors."""
    vectors = UNIFORM_VECTORS[turn:] + UNIFORM_VECTORS[:turn]
    return [[model.pack_candidate(x, y, rng.randint(0, 100), rng.randint(0, 3))
             for x, y in vectors] for _ in range(BLOCKS)]


def far_tile(rng, good, K):
    """Candidate c mod K of column c is cheap and far from good, every other one is at good."""
    cands = []
    for b in range(BLOCKS):
        cheap = b % 32 % K
        block = [model.pack_candidate(good[0], good[1], NEAR_ERROR + rng.randint(0, 20), 0)
                 for _ in range(8)]
        block[cheap] = model.pack_candidate(FAR_VECTOR[0], FAR_VECTOR[1], rng.randint(0, 20), 0)
        cands.append(block)
    return cands


def tile_number_cleared(output):
    return [(word & ~(0xFF << 40), tlast) for word, tlast in output]


def require(condition, message):
    if not condition:
        raise SystemExit(f'gen_cases.py: {message}')

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------


class Case:
    def __init__(self, name, K):
        self.name = name
        self.K = K
        self.beats = []
        self.expect = []
        self.plan = []

    def entry(self, value, label):
        self.plan.append((value & 0xFFFFFFFF, label))

    def write(self, out_dir, header):
        folder = os.path.join(out_dir, self.name)
        os.makedirs(folder, exist_ok=True)
        require(len(self.expect) % BLOCKS == 0, f'{self.name}: partial output tile')
        require(len(self.beats) <= MAX_BEATS and len(self.expect) <= MAX_EXPECT
                and len(self.plan) + 5 <= MAX_PLAN, f'{self.name}: more than the bench holds')
        plan = [(MAGIC, 'magic'), (self.K, 'candidates'), (len(self.beats), 'input beats'),
                (len(self.expect), 'expected beats'),
                (len(self.expect) // BLOCKS, 'expected tiles')] + self.plan
        files = {
            'beats.hex':  [f'{(tlast << 3 | tuser) & 0xF:x}{tdata:016x}'
                           for tdata, tlast, tuser in self.beats],
            'expect.hex': [f'{tlast:x}{word:016x}' for word, tlast in self.expect],
            'plan.hex':   [f'{value:08x}  // {label}' for value, label in plan],
        }
        for name, lines in files.items():
            if name != 'plan.hex' and not lines:
                continue
            with open(os.path.join(folder, name), 'w', newline='\n') as handle:
                handle.write(header + '\n')
                handle.write('\n'.join(lines) + '\n')

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------


def workload(K):
    case = Case('workload', K)
    case.beats = strip_beats(field(11, 6, 6, K))
    case.expect = model.model_stream(case.beats, K=K)
    return case


def apb(K):
    case = Case('apb', K)
    case.beats = strip_beats(field(12, 2, 2, K))
    case.expect = model.model_stream(case.beats, lambda n: APB_WEIGHTS, K)
    case.entry(register(APB_WEIGHTS), 'weights for the tiles')
    return case


def weights(K):
    case = Case('weights', K)
    case.beats = strip_beats(field(13, 7, 7, K))

    # change after tile, first set, second set
    changes = ((0, CHANGES[0], None), (2, CHANGES[1], CHANGES[2]), (4, CHANGES[3], None))
    per_tile = [DEFAULT_WEIGHTS] * 7
    for after, first, second in changes:
        for n in range(after + 2, 7):
            per_tile[n] = second or first
    case.expect = model.model_stream(case.beats, lambda n: per_tile[n], K)

    case.entry(len(changes), 'weight changes')
    for after, first, second in changes:
        case.entry(after, 'after the last output beat of tile')
        case.entry(register(first), 'first set')
        case.entry(register(second) if second else NONE, 'second set')
    return case


def core_reset(K):
    case = Case('core_reset', K)
    case.beats = strip_beats(field(14, 6, 6, K))
    hold_beat = 2 * BEATS + 600
    reset_output = BLOCKS + 100

    before = model.model_stream(case.beats[:3 * BEATS], lambda n: RESET_WEIGHTS, K)[:2 * BLOCKS]
    after = model.model_stream(case.beats[hold_beat:], K=K)
    loader = model.Loader()
    loader.beats(case.beats[hold_beat:])
    require(loader.frame_errors == 0, 'core_reset: discarded beats counted as errors')
    require(len(after) == 3 * BLOCKS and after[0][0] >> 63 == 1
            and after[0][0] >> 40 & 0xFF == 0, 'core_reset: first tile after the reset')
    case.expect = before + after

    case.entry(register(RESET_WEIGHTS), 'weights before the reset')
    case.entry(hold_beat, 'input held at beat')
    case.entry(reset_output, 'reset after output beat')
    case.entry(len(before), 'first expected beat after the reset')
    return case


def apb_reset(K):
    case = Case('apb_reset', K)
    case.beats = strip_beats(field(15, 4, 4, K))
    case.expect = model.model_stream(case.beats, lambda n: STATUS_WEIGHTS, K)
    case.entry(register(STATUS_WEIGHTS), 'weights for the tiles')
    case.entry(2 * BEATS + 300, 'input held at beat')
    case.entry(BLOCKS + 60, 'reset after output beat')
    case.entry(register(TEST_WEIGHTS), 'weights transferred in test mode')
    return case


def reset_sweep(K):
    case = Case('reset_sweep', K)
    first, = field(16, 1, 1, K)
    second, = field(17, 1, 1, K)
    case.beats = strip_beats([first]) + strip_beats([second])

    # The bench puts its own tile number into bits 47:40.
    outputs = {}
    for weights in (DEFAULT_WEIGHTS, SWEEP_NEW, SWEEP_AFTER):
        outputs[weights] = model.Core(K).run_tile(first, True, True, weights)
    require(len({tuple(words) for words in outputs.values()}) == 3,
            'reset_sweep: weight sets not told apart by the output')
    case.expect = (outputs[DEFAULT_WEIGHTS] + outputs[SWEEP_NEW] + outputs[SWEEP_AFTER]
                   + model.Core(K).run_tile(second, True, True, SWEEP_AFTER))

    case.entry(register(SWEEP_NEW), 'weights written before each reset')
    case.entry(register(SWEEP_AFTER), 'weights written after each reset')
    case.entry(0 * BLOCKS, 'first tile under the reset weights')
    case.entry(1 * BLOCKS, 'first tile under the weights before the reset')
    case.entry(2 * BLOCKS, 'first tile under the weights after the reset')
    case.entry(3 * BLOCKS, 'second tile under the weights after the reset')
    return case


def strip(K):
    case = Case('strip', K)
    late = field(18, 3, 3, K)
    pair = field(19, 2, 2, K)
    rng = random.Random(19)
    padded = pair[1][:4 * 32] + [[rng.getrandbits(32) for _ in range(8)]
                                for _ in range(4 * 32)]

    # Each uniform tile turns the vectors by three places, so that its row 0 differs
    # from that of the tile two before it in the same candidate memory.
    uniform = [uniform_tile(rng, 3 * (n % 3)) for n in range(UNIFORM_TILES)]
    require(len(LAST_RELEASES) == UNIFORM_TILES - 1, 'strip: one release for each late tile')

    # The second strip's first tile carries no strip-first flag.
    case.beats = (strip_beats(late) + strip_beats(pair)
                  + strip_beats([pair[0]], first=False, last=False)
                  + strip_beats([padded], first=False, last=True))
    uniform_beat = len(case.beats)
    case.beats += strip_beats(uniform)
    case.expect = model.model_stream(case.beats, K=K)

    tiles = [tile_number_cleared(case.expect[BLOCKS * n:BLOCKS * (n + 1)]) for n in range(7)]
    require(tiles[3] == tiles[5], 'strip: tile after a strip-last tile differs from a first')
    require(tiles[4][:128] == tiles[6][:128], 'strip: padding rows change rows 0 to 3')
    require(tiles[4][128:] != tiles[6][128:], 'strip: padding rows left no trace')
    require(all(word >> 63 for word, _ in case.expect[5 * BLOCKS:6 * BLOCKS]),
            'strip: tile after a strip-last tile not run as a strip first')

    case.entry(BEATS + 896, 'late tile held before block 224')
    case.entry(BEATS + 1020, 'late tile held before block 255')
    case.entry(1, 'late tile')
    case.entry(3, 'first tile of the pair')
    case.entry(4, 'strip-last tile of the pair')
    case.entry(5, 'repeated first tile')
    case.entry(6, 'strip-last tile with other padding')
    case.entry(uniform_beat, 'first beat of the uniform strip')
    case.entry(UNIFORM_TILES, 'tiles in the uniform strip')
    case.entry(ROW_HOLD, 'row 0 held after the tile before is loaded, cycles')
    for block in LAST_RELEASES:
        case.entry(block, 'last block released after output block of the tile before')
    return case


def malformed(K):
    case = Case('malformed', K)
    good = [model.tile_beats(cands, n == 0, n == 7)
            for n, cands in enumerate(field(20, 8, 8, K))]
    rng = random.Random(20)
    spare = [model.tile_beats(random_tile(rng, lambda r: r.getrandbits(32)), 0, 0)
             for _ in range(2)]

    # early tlast
    set_tlast(good[1], 700, 1)

    # late tlast
    set_tlast(good[2], BEATS - 1, 0)
    set_tlast(good[3], 0, 1)

    # missing start marker
    set_tuser(spare[0], 0, 0)

    # start marker mid-tile, then beats after a complete tile
    partial = spare[1][:301]
    extra = [(rng.getrandbits(64), 0, 0) for _ in range(7)]

    case.beats = (good[0] + good[1] + good[2] + good[3] + spare[0] + good[4] + partial
                  + good[5] + extra + good[6] + good[7])
    case.expect = model.model_stream(case.beats, K=K)
    loader = model.Loader()
    tiles = loader.beats(case.beats)
    require(len(tiles) == 8 and loader.frame_errors == 6,
            f'malformed: {len(tiles)} tiles, {loader.frame_errors} framing errors')
    require([first for _, first, _ in tiles] == [1, 1, 1, 1, 1, 1, 1, 0],
            'malformed: strip-first tiles')

    case.entry(loader.frame_errors, 'framing errors')
    return case


def extremes(K):
    case = Case('extremes', K)
    upper = model.extreme_tile(seed=0, K=K, good=EXTREME_GOOD)
    lower = model.extreme_tile(seed=1, K=K, good=EXTREME_GOOD)
    far = far_tile(random.Random(22), EXTREME_GOOD, K)
    core = model.Core(K)

    # The extreme set runs a strip of three tiles, so the edge messages reach 255 too,
    # and in the far tile they reach the chosen candidate of every lane.
    strips = ([(EXTREMES[0], [upper, lower, far])]
              + [(weights, [upper]) for weights in EXTREMES[1:]])
    for weights, tiles in strips:
        beats = strip_beats(tiles)
        case.beats += beats
        for n, cands in enumerate(tiles):
            output = core.run_tile(cands, n == 0, n == len(tiles) - 1, weights)
            case.expect += output
            if weights == model.EXTREME_WEIGHTS and n == 0:
                require(core.max_message == 255, f'extremes: message {core.max_message}')
                require(core.max_belief == model.BELIEF_BOUND,
                        f'extremes: belief {core.max_belief}')
            if weights == model.EXTREME_WEIGHTS and n >= 1:
                require(core.max_edge_message == 255,
                        f'extremes: edge message {core.max_edge_message}')
            if weights == model.EXTREME_WEIGHTS and n == 2:
                fields = [model.unpack_decision(word) for word, _ in output[:32]]
                require(all(k == c % K and total >= 255 for c, (k, _, _, total, *_)
                            in enumerate(fields)),
                        'extremes: far tile row 0 not decided by its edge messages')
    per_tile = [EXTREMES[0]] * 3 + list(EXTREMES[1:])
    require(model.model_stream(case.beats, lambda n: per_tile[n], K) == case.expect,
            'extremes: stream and core differ')

    case.entry(len(strips), 'strips')
    for weights, tiles in strips:
        case.entry(register(weights), 'weights of the strip')
        case.entry(len(tiles), 'tiles in the strip')
    return case


def corners(K):
    case = Case('corners', K)
    rng = random.Random(21)

    def sparse(r):
        return model.pack_candidate(r.choice((0, 1, 2, 4)), r.choice((0, 1, 2)),
                                    r.choice((0, 1, 2, 4, 8)), r.choice((0, 1)))

    def extreme_vector(r):
        return model.pack_candidate(r.choice((-256, -255, 0, 254, 255)),
                                    r.choice((-128, -127, 0, 126, 127)),
                                    r.choice((0, 1, 511, 1022, 1023)), r.choice((0, 1, 30, 31)))

    ones = [[0xFFFFFFFF] * 8 for _ in range(BLOCKS)]
    full = random_tile(rng, lambda r: r.getrandbits(32))
    few = random_tile(rng, sparse)

    # equal candidates in every block, so the lowest index must win the ties
    ties = []
    for _ in range(BLOCKS):
        words = [extreme_vector(rng) for _ in range(3)]
        ties.append([words[rng.randrange(3)] for _ in range(8)])
    last, = field(21, 1, 1, K)

    tiles = [ones, full, few, ties, last]
    case.beats = strip_beats(tiles)
    case.expect = model.model_stream(case.beats, K=K)
    require(all(word & 7 == 0 for word, _ in case.expect[:BLOCKS]),
            'corners: ties in the all-ones tile not won by index 0')

    case.entry(3000, 'output held before the first beat, cycles')
    case.entry(2 * BLOCKS + 100, 'second hold after output beat')
    case.entry(2500, 'second hold, cycles')
    return case


RUNS = (workload, apb, weights, core_reset, apb_reset, reset_sweep, strip, malformed,
        extremes, corners)

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description='Write the bench cases from the model.')
    parser.add_argument('--candidates', type=int, default=8, choices=(6, 7, 8),
                        help='CANDIDATES of the design (default 8)')
    parser.add_argument('--out', default=os.path.join(ROOT, 'tests', 'cases'),
                        help='folder of the cases (default tests/cases)')
    args = parser.parse_args()

    header = f'// generated by tests/gen_cases.py --candidates {args.candidates}'
    for run in RUNS:
        case = run(args.candidates)
        case.write(args.out, header)
        print(f'{case.name:12} {len(case.beats):6} input beats  '
              f'{len(case.expect):5} output beats')
    return 0


if __name__ == '__main__':
    sys.exit(main())
