# ============================================================================
# mvr_model.py  Bit-exact reference model of the regularizer
# ============================================================================
"""Reference model of mvr with its test stimuli and self-test."""

import collections
import operator
import random
import sys
import time

# ----------------------------------------------------------------------------
# Sizes and limits
# ----------------------------------------------------------------------------

COLUMNS        = 32
ROWS           = 8
BLOCKS         = 256
BEATS          = 1024
ITERATIONS     = 3
COST_MAX       = 1023
SUM_MAX        = 4095
MESSAGE_MAX    = 255
BELIEF_BOUND   = 1788
LANE_BOUND     = 2043
DECISION_BOUND = 2043
PADDING_ROW    = 4

Weights = collections.namedtuple('Weights', 'w_amb lam trunc')

DEFAULT_WEIGHTS = Weights(4, 16, 128)
EXTREME_WEIGHTS = Weights(31, 255, 255)

# ----------------------------------------------------------------------------
# Candidate and decision words
# ----------------------------------------------------------------------------

def _signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_candidate(x, y, e, a):
    """Candidate word from vector (x, y), match error e and ambiguity a."""
    if not (-256 <= x <= 255 and -128 <= y <= 127 and 0 <= e <= 1023 and 0 <= a <= 31):
        raise ValueError(f'candidate field out of range: {(x, y, e, a)}')
    return (x & 0x1FF) | (y & 0xFF) << 9 | e << 17 | a << 27


def unpack_candidate(word):
    """Fields (x, y, e, a) of a candidate word."""
    return (_signed(word & 0x1FF, 9),
            _signed(word >> 9 & 0xFF, 8),
            word >> 17 & 0x3FF,
            word >> 27 & 0x1F)


def unpack_decision(word):
    """Fields (k, x, y, total, block, tile, e, a, strip_first) of an output word."""
    return (word & 0x7,
            _signed(word >> 3 & 0x1FF, 9),
            _signed(word >> 12 & 0xFF, 8),
            word >> 20 & 0xFFF,
            word >> 32 & 0xFF,
            word >> 40 & 0xFF,
            word >> 48 & 0x3FF,
            word >> 58 & 0x1F,
            word >> 63 & 0x1)


def _check_weights(weights):
    w_amb, lam, trunc = weights
    if not (0 <= w_amb <= 31 and 0 <= lam <= 255 and 0 <= trunc <= 255):
        raise ValueError(f'weights out of range: {weights}')


def _check_tile(cands):
    if len(cands) != BLOCKS or any(len(block) != 8 for block in cands):
        raise ValueError('a tile holds 256 blocks of 8 candidate words')

# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------

def _source_block(direction, p):
    g, j = p // 64, p % 8
    if direction == 'right':
        return p % 8, p // 8
    if direction == 'left':
        return p % 8, 31 - p // 8
    if direction == 'down':
        return p // 8 % 8, 8 * g + j
    if direction == 'up':
        return 7 - p // 8 % 8, 8 * g + j
    return p // 32, p % 32


SLOT_ORDER = {direction: [_source_block(direction, p) for p in range(BLOCKS)]
              for direction in ('right', 'left', 'down', 'up', 'decision')}

PASSES = (
    # direction  belief reads      writes  step
    ('right',    ('W', 'N', 'S'),  'W',    (0, 1)),
    ('left',     ('E', 'N', 'S'),  'E',    (0, -1)),
    ('down',     ('N', 'W', 'E'),  'N',    (1, 0)),
    ('up',       ('S', 'W', 'E'),  'S',    (-1, 0)),
)

# ----------------------------------------------------------------------------
# Input stream
# ----------------------------------------------------------------------------

def tile_beats(cands, strip_first, strip_last):
    """The 1,024 input beats (tdata, tlast, tuser) of one tile."""
    _check_tile(cands)
    flags = 4 | int(bool(strip_first)) | int(bool(strip_last)) << 1
    beats = []
    for b, block in enumerate(cands):
        for j in range(4):
            n = 4 * b + j
            beats.append((block[2 * j] | block[2 * j + 1] << 32,
                          int(n == BEATS - 1),
                          flags if n == 0 else 0))
    return beats


class Loader:
    """Input framing from beats to complete tiles (cands, strip_first, strip_last)."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.frame_errors   = 0
        self.words          = []
        self.flags          = 0
        self.after_tile     = False
        self.run_counted    = False
        self.error_seen     = False
        self.after_reset    = True
        self.previous_last  = False

    def _error(self):
        self.frame_errors += 1
        self.error_seen = True

    def beats(self, stream):
        tiles = []
        for tdata, tlast, tuser in stream:
            marker = tuser >> 2 & 1

            # abandon a partial tile
            if self.words and marker:
                self._error()
                self.words = []

            # discard until a marker
            if not self.words:
                if not marker:
                    if self.after_tile and not self.run_counted:
                        self._error()
                        self.run_counted = True
                    continue
                self.flags = tuser
                self.run_counted = False

            # tlast check
            position = len(self.words)
            if bool(tlast) != (position == BEATS - 1):
                self._error()
            self.words.append(tdata & (1 << 64) - 1)

            # tile complete
            if position == BEATS - 1:
                tiles.append(self._complete())
        return tiles

    def _complete(self):
        cands = []
        for b in range(BLOCKS):
            block = []
            for word in self.words[4 * b:4 * b + 4]:
                block.extend((word & 0xFFFFFFFF, word >> 32))
            cands.append(block)
        strip_first = (bool(self.flags & 1) or self.after_reset
                       or self.previous_last or self.error_seen)
        strip_last = bool(self.flags & 2)

        self.words         = []
        self.after_tile    = True
        self.after_reset   = False
        self.error_seen    = False
        self.previous_last = strip_last
        return cands, strip_first, strip_last

# ----------------------------------------------------------------------------
# Core
# ----------------------------------------------------------------------------

def _penalties(sources, targets, lam, trunc):
    return [[min(lam * (abs(xs - xt) + abs(ys - yt)) >> 4, trunc) for xs, ys in sources]
            for xt, yt in targets]


class Core:
    """Message passing and decision over tiles, with the state carried between them."""

    def __init__(self, K=8):
        if not 6 <= K <= 8:
            raise ValueError('CANDIDATES must be 6 to 8')
        self.K = K
        self.reset()

    def reset(self):
        self.tile_number       = 0
        self.next_first        = True
        self.previous          = None
        self.max_message       = 0
        self.max_edge_message  = 0
        self.max_belief        = 0
        self.max_sum           = 0

    # message, belief and sum with their bounds
    def _message(self, belief, columns, trunc):
        lanes = [min(map(operator.add, belief, column)) for column in columns]
        lowest = min(lanes)
        message = [min(value - lowest, MESSAGE_MAX) for value in lanes]
        if max(lanes) > LANE_BOUND:
            raise AssertionError(f'lane value {max(lanes)} above {LANE_BOUND}')
        if max(message) > trunc:
            raise AssertionError(f'message {max(message)} above trunc {trunc}')
        return message

    def _belief(self, cost, incoming):
        belief = [min(d + m0 + m1 + m2, SUM_MAX) for d, m0, m1, m2 in zip(cost, *incoming)]
        if max(belief) > BELIEF_BOUND:
            raise AssertionError(f'belief {max(belief)} above {BELIEF_BOUND}')
        self.max_belief = max(self.max_belief, max(belief))
        return belief

    def _sums(self, cost, incoming):
        sums = [min(d + sum(m), SUM_MAX) for d, *m in zip(cost, *incoming)]
        if max(sums) > DECISION_BOUND:
            raise AssertionError(f'decision sum {max(sums)} above {DECISION_BOUND}')
        self.max_sum = max(self.max_sum, max(sums))
        return sums

    def run_tile(self, cands, strip_first, strip_last, weights=DEFAULT_WEIGHTS):
        """The 256 output beats (tdata, tlast) of one tile."""
        _check_tile(cands)
        _check_weights(weights)
        K = self.K
        w_amb, lam, trunc = weights
        first = bool(strip_first) or self.next_first
        last = bool(strip_last)
        self.max_message = 0
        self.max_edge_message = 0
        self.max_belief = 0
        self.max_sum = 0

        # fields, vectors and data costs
        fields = [[unpack_candidate(word) for word in block[:K]] for block in cands]
        vectors = [[(x, y) for x, y, _, _ in block] for block in fields]
        cost = [[min(e + w_amb * a, COST_MAX) for _, _, e, a in block] for block in fields]
        zero = [0] * K

        # Edge messages need this tile's row 0 as targets, so the tile before
        # leaves its row-7 beliefs and they are finished here with its weights.
        edge = [[zero] * COLUMNS for _ in range(ITERATIONS)]
        if not first:
            beliefs, sources, previous_lam, previous_trunc = self.previous
            for i in range(ITERATIONS):
                for c in range(COLUMNS):
                    columns = _penalties(sources[c], vectors[c], previous_lam, previous_trunc)
                    edge[i][c] = self._message(beliefs[i][c], columns, previous_trunc)
                    self.max_edge_message = max(self.max_edge_message, max(edge[i][c]))

        # penalty tables by pass
        penalties = {}
        for direction, _, _, (dr, dc) in PASSES:
            table = [None] * BLOCKS
            for r, c in SLOT_ORDER[direction]:
                tr, tc = r + dr, c + dc
                if 0 <= tr < ROWS and 0 <= tc < COLUMNS:
                    table[32 * r + c] = _penalties(vectors[32 * r + c], vectors[32 * tr + tc],
                                                   lam, trunc)
            penalties[direction] = table

        # Every word starts unwritten, so any read that the zero rules do not
        # cover fails instead of using a stale message.
        memory = {side: [None] * BLOCKS for side in 'WENS'}

        def incoming(side, r, c, iteration, direction):
            early = iteration == 0 and direction in ('right', 'left')
            if side == 'W' and c == 0:
                return zero
            if side == 'E' and c == COLUMNS - 1:
                return zero
            if side == 'S' and (r == ROWS - 1 or early or (last and r == PADDING_ROW - 1)):
                return zero
            if side == 'N' and r == 0:
                return edge[iteration][c]
            if side == 'N' and early:
                return zero
            value = memory[side][32 * r + c]
            if value is None:
                raise AssertionError(f'{side} message of block ({r}, {c}) read before it was '
                                     f'written ({direction} pass, iteration {iteration})')
            return value

        # message passes
        edge_beliefs = [[None] * COLUMNS for _ in range(ITERATIONS)]
        for iteration in range(ITERATIONS):
            for direction, reads, writes, (dr, dc) in PASSES:
                for r, c in SLOT_ORDER[direction]:
                    tr, tc = r + dr, c + dc
                    if tr < 0 or not 0 <= tc < COLUMNS or (tr == ROWS and last):
                        continue
                    b = 32 * r + c
                    belief = self._belief(cost[b], [incoming(side, r, c, iteration, direction)
                                                    for side in reads])
                    if tr == ROWS:
                        edge_beliefs[iteration][c] = belief
                        continue
                    message = self._message(belief, penalties[direction][b], trunc)
                    self.max_message = max(self.max_message, max(message))
                    memory[writes][32 * tr + tc] = message

        # decision pass
        beats = []
        for r, c in SLOT_ORDER['decision']:
            b = 32 * r + c
            sums = self._sums(cost[b], [incoming(side, r, c, ITERATIONS - 1, 'decision')
                                        for side in 'WENS'])
            k = sums.index(min(sums))
            x, y, e, a = fields[b][k]
            word = (k
                    | (x & 0x1FF) << 3
                    | (y & 0xFF) << 12
                    | sums[k] << 20
                    | b << 32
                    | self.tile_number << 40
                    | e << 48
                    | a << 58
                    | int(first) << 63)
            beats.append((word, int(b == BLOCKS - 1)))

        # state for the next tile
        if last:
            self.previous = None
        else:
            sources = [vectors[32 * (ROWS - 1) + c] for c in range(COLUMNS)]
            self.previous = (edge_beliefs, sources, lam, trunc)
        self.next_first = last
        self.tile_number = (self.tile_number + 1) % 256
        return beats


def model_stream(beats, weights_for_tile=None, K=8):
    """Output beats (tdata, tlast) of an input stream after a reset."""
    loader = Loader()
    core = Core(K)
    output = []
    for n, (cands, strip_first, strip_last) in enumerate(loader.beats(beats)):
        weights = weights_for_tile(n) if weights_for_tile else DEFAULT_WEIGHTS
        output.extend(core.run_tile(cands, strip_first, strip_last, weights))
    return output

# ----------------------------------------------------------------------------
# Stimuli
# ----------------------------------------------------------------------------

def _clip_vector(x, y):
    return max(-256, min(255, x)), max(-128, min(127, y))


def _band_features(rng, strip, band):
    top = 16 * band
    left = 32 * strip
    features = {
        'object': (left + rng.uniform(4, 28),
                   top + rng.uniform(0, 16),
                   rng.uniform(3, 8),
                   rng.uniform(2, 6),
                   rng.choice((-1, 1)) * rng.randint(8, 40),
                   rng.choice((-1, 1)) * rng.randint(2, 16)),
    }
    width = rng.randint(6, 14)
    height = rng.randint(4, 10)
    column = left + rng.randint(0, 32 - width)
    row = top + rng.randint(-2, 12)
    features['texture'] = (column, row, column + width, row + height,
                           rng.choice((8, 12, 16, 24)), rng.choice(('x', 'y')))
    return features


def _synthetic_block(rng, X, Y, pan, zoom, features, K):
    """Eight candidate words of the block at picture position (X, Y), and its true vector."""
    true_x = pan[0] + zoom * (X - 480) / 480
    true_y = pan[1] + zoom * (Y - 270) / 540
    for feature in features:
        cx, cy, rx, ry, dx, dy = feature['object']
        if ((X - cx) / rx) ** 2 + ((Y - cy) / ry) ** 2 <= 1.0:
            true_x, true_y = pan[0] + dx, pan[1] + dy
    true = _clip_vector(round(true_x), round(true_y))

    texture = None
    for feature in features:
        x0, y0, x1, y1, period, axis = feature['texture']
        if x0 <= X < x1 and y0 <= Y < y1:
            texture = period, axis

    # true vector and its alias
    entries = []
    if texture:
        period, axis = texture
        sign = rng.choice((-1, 1))
        alias = _clip_vector(true[0] + sign * period * (axis == 'x'),
                             true[1] + sign * period * (axis == 'y'))
        true_error = rng.randint(16, 64)
        entries.append((true, true_error, rng.randint(14, 31)))
        entries.append((alias, max(0, true_error + rng.randint(-24, 12)), rng.randint(18, 31)))
    else:
        entries.append((true, rng.randint(0, 48), rng.randint(0, 5)))

    # random nearby candidates
    others = []
    while len(entries) + len(others) < 8:
        distance = rng.randint(1, 16)
        dx = rng.randint(-distance, distance)
        dy = rng.choice((-1, 1)) * (distance - abs(dx))
        vector = _clip_vector(true[0] + dx, true[1] + dy)
        error = min(1023, 40 + 18 * distance + rng.randint(0, 120))
        ambiguity = rng.randint(8, 24) if texture else rng.randint(0, 6)
        others.append((vector, error, ambiguity))

    # true and alias within the first K slots
    slots = [None] * 8
    for entry, slot in zip(entries, rng.sample(range(K), len(entries))):
        slots[slot] = entry
    free = [slot for slot in range(8) if slots[slot] is None]
    for entry, slot in zip(others, free):
        slots[slot] = entry
    words = [pack_candidate(vector[0], vector[1], error, ambiguity)
             for vector, error, ambiguity in slots]
    return words, true


def _synthetic_tiles(seed, tiles, tiles_per_strip, K):
    rng = random.Random(seed)
    pan = (rng.randint(-24, 24), rng.randint(-8, 8))
    zoom = rng.choice((-1, 1)) * rng.uniform(2.0, 6.0)
    features = {}
    for n in range(tiles):
        strip, t = divmod(n, tiles_per_strip)
        strip_first = t == 0
        strip_last = t == tiles_per_strip - 1
        top = ROWS * t

        # features of the bands near this tile
        near = []
        for band in range(max(0, top // 16 - 1), top // 16 + 2):
            if (strip, band) not in features:
                features[(strip, band)] = _band_features(rng, strip, band)
            near.append(features[(strip, band)])

        cands = []
        truth = []
        for b in range(BLOCKS):
            r, c = divmod(b, COLUMNS)
            if strip_last and r >= PADDING_ROW:
                cands.append([rng.getrandbits(32) for _ in range(8)])
                truth.append(None)
                continue
            words, true = _synthetic_block(rng, COLUMNS * strip + c, top + r, pan, zoom, near, K)
            cands.append(words)
            truth.append(true)
        yield cands, strip_first, strip_last, truth


def synthetic_field(seed, tiles, tiles_per_strip=68, K=8):
    """Tiles (cands, strip_first, strip_last) of a synthetic motion field, strip by strip."""
    for cands, strip_first, strip_last, _ in _synthetic_tiles(seed, tiles, tiles_per_strip, K):
        yield cands, strip_first, strip_last


def extreme_tile(seed=0, K=8, good=(-37, 21)):
    """A tile on which EXTREME_WEIGHTS give a message of 255 and a belief of 1,788."""
    rng = random.Random(seed)
    cands = []
    for _ in range(BLOCKS):
        best = rng.randrange(K)
        block = []
        for k in range(8):
            if k == best:
                block.append(pack_candidate(good[0], good[1], 0, 0))
                continue

            # at least 16 away from the good vector, data cost clipped to 1023
            while True:
                vector = _clip_vector(good[0] + rng.randint(-60, 60),
                                      good[1] + rng.randint(-30, 30))
                if abs(vector[0] - good[0]) + abs(vector[1] - good[1]) >= 16:
                    break
            error = rng.randint(62, 1023)
            block.append(pack_candidate(vector[0], vector[1], error, 31))
        cands.append(block)
    return cands

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def _expect(condition, message):
    if not condition:
        raise AssertionError(message)


def _random_tile(rng, spread=None):
    if spread is None:
        return [[rng.getrandbits(32) for _ in range(8)] for _ in range(BLOCKS)]
    centre = (rng.randint(-200, 200), rng.randint(-100, 100))
    tile = []
    for _ in range(BLOCKS):
        block = []
        for _ in range(8):
            x, y = _clip_vector(centre[0] + rng.randint(-spread, spread),
                                centre[1] + rng.randint(-spread, spread))
            block.append(pack_candidate(x, y, rng.randint(0, 1023), rng.randint(0, 31)))
        tile.append(block)
    return tile


def _check_words():
    rng = random.Random(1)
    for _ in range(2000):
        fields = (rng.randint(-256, 255), rng.randint(-128, 127),
                  rng.randint(0, 1023), rng.randint(0, 31))
        _expect(unpack_candidate(pack_candidate(*fields)) == fields, f'round trip of {fields}')
    _expect(pack_candidate(-1, -1, 0, 0) == 0x1FFFF, 'sign fields')
    _expect(unpack_candidate(0xFFFFFFFF) == (-1, -1, 1023, 31), 'all ones')
    _expect(pack_candidate(0, 0, 1023, 0) == 0x3FF << 17, 'error field')


def _check_extreme():
    core = Core()
    for n in range(2):
        cands = extreme_tile(seed=n)
        beats = core.run_tile(cands, n == 0, False, EXTREME_WEIGHTS)
        _expect(core.max_message == 255, f'largest message {core.max_message}, not 255')
        _expect(core.max_belief == BELIEF_BOUND, f'largest belief {core.max_belief}, not 1788')
        _expect(core.max_sum == DECISION_BOUND, f'largest sum {core.max_sum}, not 2043')
        _expect(core.max_edge_message == 255 * n,
                f'largest edge message {core.max_edge_message}, not {255 * n}')

        # known answer: the good candidate with sum 0
        for b, (output, _) in enumerate(beats):
            good = [unpack_candidate(word)[3] for word in cands[b]].index(0)
            x, y, e, a = unpack_candidate(cands[b][good])
            expected = (good, x, y, 0, b, n, e, a, int(n == 0))
            _expect(unpack_decision(output) == expected,
                    f'tile {n} block {b}: {unpack_decision(output)}, expected {expected}')


def _check_bounds():
    rng = random.Random(2)
    weight_sets = (EXTREME_WEIGHTS, Weights(0, 255, 255), Weights(31, 255, 0),
                   Weights(0, 0, 0), Weights(31, 1, 255), DEFAULT_WEIGHTS)
    core = Core()
    started = time.perf_counter()
    count = 0
    for weights in weight_sets:
        for spread in (None, 4, 40):
            core.run_tile(_random_tile(rng, spread), False, False, weights)
            _expect(core.max_message <= weights.trunc and core.max_belief <= BELIEF_BOUND,
                    f'maxima {core.max_message}, {core.max_belief} at {weights}')
            count += 1
    for cands, strip_first, strip_last in synthetic_field(3, 4, tiles_per_strip=3):
        core.run_tile(cands, strip_first, strip_last, EXTREME_WEIGHTS)
        count += 1
    return f'{count} tiles, {1000 * (time.perf_counter() - started) / count:.0f} ms a tile'


def _check_candidates():
    for K in (6, 7, 8):
        tiles = list(synthetic_field(4, 3, tiles_per_strip=2, K=K))
        core = Core(K)
        reference = [core.run_tile(*tile, DEFAULT_WEIGHTS) for tile in tiles]
        for beats in reference:
            _expect(all(word & 7 < K for word, _ in beats), f'index at or above K={K}')
        if K == 8:
            continue

        # slots K to 7 ignored
        rng = random.Random(K)
        core = Core(K)
        for tile, expected in zip(tiles, reference):
            cands = [block[:K] + [rng.getrandbits(32) for _ in range(8 - K)]
                     for block in tile[0]]
            _expect(core.run_tile(cands, *tile[1:], DEFAULT_WEIGHTS) == expected,
                    f'slots {K} to 7 change the output at K={K}')


def _check_stream():
    tiles = list(synthetic_field(5, 4, tiles_per_strip=2))
    weights = (DEFAULT_WEIGHTS, Weights(9, 40, 60), EXTREME_WEIGHTS, Weights(0, 3, 200))
    stream = []
    for cands, strip_first, strip_last in tiles:
        stream.extend(tile_beats(cands, strip_first, strip_last))
    output = model_stream(stream, lambda n: weights[n])

    core = Core()
    direct = []
    for n, tile in enumerate(tiles):
        direct.extend(core.run_tile(*tile, weights[n]))
    _expect(output == direct, 'model_stream differs from the core')
    _expect(len(output) == 4 * BLOCKS, f'{len(output)} output beats')
    _expect([n for n, (_, tlast) in enumerate(output) if tlast] == [255, 511, 767, 1023],
            'tlast positions')
    _expect([output[256 * n][0] >> 63 for n in range(4)] == [1, 0, 1, 0], 'strip-first bits')
    _expect([output[256 * n][0] >> 40 & 0xFF for n in range(4)] == [0, 1, 2, 3], 'tile numbers')

    # tile number wrap and reset
    core.tile_number = 255
    numbers = [core.run_tile(*tiles[n], DEFAULT_WEIGHTS)[0][0] >> 40 & 0xFF for n in (0, 1)]
    _expect(numbers == [255, 0], f'tile numbers {numbers} across the wrap')
    core.reset()
    word = core.run_tile(*tiles[1], DEFAULT_WEIGHTS)[0][0]
    _expect(word >> 40 & 0xFF == 0 and word >> 63 == 1, 'first tile after a reset')


def _check_loader():
    rng = random.Random(6)
    tiles = [_random_tile(rng) for _ in range(4)]
    A, B, C, D = (tile_beats(tile, 0, 0) for tile in tiles)
    junk = [(rng.getrandbits(64), 0, 0) for _ in range(40)]

    def with_tlast(beats, changes):
        beats = list(beats)
        for n, tlast in changes:
            beats[n] = (beats[n][0], tlast, beats[n][2])
        return beats

    def flagged(beats, flags):
        return [(beats[0][0], beats[0][1], 4 | flags)] + beats[1:]

    # stream, expected (tile, strip_first, strip_last), expected errors
    cases = (
        ('clean',              A + B + C,                     [(0, 1, 0), (1, 0, 0), (2, 0, 0)], 0),
        ('strip flags',        flagged(A, 2) + flagged(B, 0) + flagged(C, 3) + D,
                                                              [(0, 1, 1), (1, 1, 0), (2, 1, 1),
                                                               (3, 1, 0)], 0),
        ('junk after reset',   junk + B[5:] + A + B,          [(0, 1, 0), (1, 0, 0)], 0),
        ('early tlast',        A + with_tlast(B, [(500, 1)]) + C,
                                                              [(0, 1, 0), (1, 1, 0), (2, 0, 0)], 1),
        ('early tlast only',   A + with_tlast(B, [(500, 1), (1023, 0)]) + C,
                                                              [(0, 1, 0), (1, 1, 0), (2, 0, 0)], 2),
        ('late tlast',         A + with_tlast(B, [(1023, 0)]) + [(0, 1, 0)] + C + D,
                                                              [(0, 1, 0), (1, 1, 0), (2, 1, 0),
                                                               (3, 0, 0)], 2),
        ('missing marker',     A + [(B[0][0], 0, 0)] + B[1:] + C + D,
                                                              [(0, 1, 0), (2, 1, 0), (3, 0, 0)], 1),
        ('two junk runs',      A + junk + B + junk[:3] + C,   [(0, 1, 0), (1, 1, 0), (2, 1, 0)], 2),
        ('marker mid-tile',    A + B[:600] + C + D,           [(0, 1, 0), (2, 1, 0), (3, 0, 0)], 1),
        ('marker at beat 1023', A + B[:1023] + C + D,         [(0, 1, 0), (2, 1, 0), (3, 0, 0)], 1),
        ('marker at beat 1',   A + B[:1] + B + C,             [(0, 1, 0), (1, 1, 0), (2, 0, 0)], 1),
    )
    for name, stream, expected, errors in cases:
        loader = Loader()
        found = [(tiles.index(cands), int(first), int(last))
                 for cands, first, last in loader.beats(stream)]
        _expect(found == expected, f'{name}: tiles {found}, expected {expected}')
        _expect(loader.frame_errors == errors,
                f'{name}: {loader.frame_errors} framing errors, expected {errors}')

    # reset in mid-tile, then beat by beat
    loader = Loader()
    found = loader.beats(A + B[:500] + junk)
    loader.reset()
    for beat in B[500:] + C + D:
        found.extend(loader.beats([beat]))
    found = [(tiles.index(cands), int(first), int(last)) for cands, first, last in found]
    _expect(found == [(0, 1, 0), (2, 1, 0), (3, 0, 0)], f'reset in mid-tile: tiles {found}')
    _expect(loader.frame_errors == 0, f'reset in mid-tile: {loader.frame_errors} errors')


def _check_padding():
    rng = random.Random(7)
    above = _random_tile(rng, 20)
    last = _random_tile(rng, 20)
    after = _random_tile(rng, 20)
    changed = last[:128] + _random_tile(rng, 20)[128:]

    outputs = []
    for cands in (last, changed):
        core = Core()
        core.run_tile(above, True, False, DEFAULT_WEIGHTS)
        outputs.append((core.run_tile(cands, False, True, DEFAULT_WEIGHTS),
                        core.run_tile(after, False, False, DEFAULT_WEIGHTS)))
    (last_out, after_out), (changed_out, changed_after) = outputs
    _expect(last_out[:128] == changed_out[:128], 'rows 4 to 7 change rows 0 to 3')
    _expect(last_out[128:] != changed_out[128:], 'rows 4 to 7 had no effect at all')
    _expect(after_out == changed_after, 'padding rows change the next tile')
    _expect(all(word >> 63 for word, _ in after_out), 'tile after a strip-last tile not first')


def _check_strip_first():
    rng = random.Random(8)
    before = [_random_tile(rng, 12) for _ in range(2)]
    tile = _random_tile(rng, 12)
    for strip_first in (True, False):
        outputs = []
        for cands in before:
            core = Core()
            core.run_tile(cands, True, False, DEFAULT_WEIGHTS)
            outputs.append(core.run_tile(tile, strip_first, False, DEFAULT_WEIGHTS))
        if strip_first:
            _expect(outputs[0] == outputs[1], 'a strip-first tile depends on the tile before')
        else:
            _expect(outputs[0][:32] != outputs[1][:32], 'edge messages have no effect on row 0')


def _check_field():
    first = list(synthetic_field(9, 3, tiles_per_strip=2))
    _expect(first == list(synthetic_field(9, 3, tiles_per_strip=2)), 'same seed, other tiles')
    _expect(first != list(synthetic_field(10, 3, tiles_per_strip=2)), 'other seed, same tiles')
    _expect([tile[1:] for tile in first] == [(True, False), (False, True), (True, False)],
            'strip flags')


def selftest():
    checks = (
        ('candidate words',        _check_words),
        ('extreme tile',           _check_extreme),
        ('bounds',                 _check_bounds),
        ('candidates 6 to 8',      _check_candidates),
        ('stream against core',    _check_stream),
        ('loader framing',         _check_loader),
        ('strip-last padding',     _check_padding),
        ('strip-first tile',       _check_strip_first),
        ('synthetic field',        _check_field),
    )
    failed = 0
    for name, check in checks:
        try:
            note = check()
            print(f'ok    {name}' + (f' ({note})' if note else ''))
        except Exception as error:
            failed += 1
            print(f'FAIL  {name}: {type(error).__name__}: {error}')
    if failed:
        print(f'mvr_model selftest FAIL ({failed} of {len(checks)} checks)')
        return 1
    print(f'mvr_model selftest PASS ({len(checks)} checks)')
    return 0


if __name__ == '__main__':
    if sys.argv[1:] != ['--selftest']:
        print('usage: python3 model/mvr_model.py --selftest', file=sys.stderr)
        sys.exit(2)
    sys.exit(selftest())
