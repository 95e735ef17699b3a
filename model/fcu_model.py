# ============================================================================
# fcu_model.py
# Bit-exact reference model of the FCU
# ============================================================================

from collections import Counter
from dataclasses import dataclass, field, replace

# ============================================================================
# Sizes and formats
# ============================================================================

WINDOW_ROWS         = 32
WINDOW_COLUMNS      = 32
HALO_COLUMNS        = 8
CORE_COLUMNS        = 16
FIRST_CORE_COLUMN   = HALO_COLUMNS
LAST_CORE_COLUMN    = HALO_COLUMNS + CORE_COLUMNS - 1
COMPONENT_BITS      = 14
SLOT_BITS           = 28
BLOCK_SHIFT         = 6
WEIGHT_OUT_OF_FRAME = 7
WEIGHT_LEVELS       = (127, 110, 93, 76, 59, 42, 25, 8)

# The partition accepts N up to 6 at either size. The unit's own limit, at
# which the ITER register saturates, is given to Top.
PARTITION_ITERATIONS = 6

FORWARD  = 0
BACKWARD = 1
FIELDS   = (FORWARD, BACKWARD)

START_OF_FRAME_BIT = 28
COMPONENT_MASK     = (1 << COMPONENT_BITS) - 1
SLOT_MASK          = (1 << SLOT_BITS) - 1

# Bits the input stream carries but the unit never looks at.
INPUT_IGNORED_MASK = sum(
    (0xE << 28 if slot == 0 else 0xF << 28) << (32 * slot) for slot in range(4))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_vector(vector):
    x, y = vector
    return ((y & COMPONENT_MASK) << COMPONENT_BITS) | (x & COMPONENT_MASK)


def unpack_vector(slot):
    return (signed(slot, COMPONENT_BITS),
            signed(slot >> COMPONENT_BITS, COMPONENT_BITS))


def check_vector(vector):
    low, high = -(1 << (COMPONENT_BITS - 1)), (1 << (COMPONENT_BITS - 1)) - 1
    if not all(low <= component <= high for component in vector):
        raise ValueError(f"vector {vector} exceeds {COMPONENT_BITS} bits")
    return tuple(vector)


# ============================================================================
# Configuration
# ============================================================================

@dataclass(frozen=True)
class Config:
    iterations:  int = 6
    alpha:       int = 4
    beta:        int = 256
    low_weight:  int = 64
    fill_weight: int = 32

    def __post_init__(self):
        limits = {"iterations": (0, PARTITION_ITERATIONS), "alpha": (0, 255),
                  "beta": (0, 65535), "low_weight": (8, 127),
                  "fill_weight": (0, 127)}
        for name, (low, high) in limits.items():
            if not low <= getattr(self, name) <= high:
                raise ValueError(f"{name} = {getattr(self, name)} outside {low}..{high}")


@dataclass(frozen=True)
class FrameConfig:
    width:      int
    height:     int
    config:     Config = Config()
    partitions: int = field(kw_only=True)

    def __post_init__(self):
        if not 1 <= self.width <= 255 or not 1 <= self.height <= 2047:
            raise ValueError(f"frame {self.width} x {self.height} not allowed")
        if self.partitions < 1:
            raise ValueError(f"{self.partitions} partitions not allowed")

    @property
    def block_columns(self):
        return CORE_COLUMNS * self.width

    def group_sizes(self):
        groups = -(-self.width // self.partitions)
        return [min(self.partitions, self.width - self.partitions * group)
                for group in range(groups)]

    def input_beats(self):
        return sum(self.height * (4 * stripes + 4) for stripes in self.group_sizes())

    def output_beats(self):
        return sum(self.height * 4 * stripes for stripes in self.group_sizes())


# ============================================================================
# Partition ports
# ============================================================================

@dataclass
class FillBeat:
    u:            int
    forward:      tuple
    backward:     tuple
    first_row:    bool = False
    last_row:     bool = False
    out_of_frame: bool = False

    def encode(self):
        tag = (self.out_of_frame << 7) | (self.last_row << 6) \
            | (self.first_row << 5) | self.u
        return (tag << 56) | (pack_vector(self.backward) << 28) \
            | pack_vector(self.forward)

    @classmethod
    def decode(cls, word):
        tag = word >> 56
        return cls(u=tag & 31,
                   forward=unpack_vector(word),
                   backward=unpack_vector(word >> 28),
                   first_row=bool(tag >> 5 & 1),
                   last_row=bool(tag >> 6 & 1),
                   out_of_frame=bool(tag >> 7 & 1))


@dataclass(frozen=True)
class Result:
    vector: tuple
    weight: int
    flag:   int

    def encode(self):
        return ((self.weight >> 5 & 3) << 29) | (self.flag << 28) \
            | pack_vector(self.vector)

    def output_slot(self, start_of_frame=False):
        return ((self.weight >> 5 & 3) << 30) | (self.flag << 29) \
            | (int(start_of_frame) << START_OF_FRAME_BIT) | pack_vector(self.vector)


@dataclass(frozen=True)
class ResultBeat:
    forward:   Result
    backward:  Result
    first_row: bool
    last_row:  bool

    def encode(self):
        tag = (self.last_row << 1) | self.first_row
        return (tag << 62) | (self.backward.encode() << 31) | self.forward.encode()


# ============================================================================
# Window
# ============================================================================

class Word:
    __slots__ = ("slots", "weight", "flag")

    def __init__(self, vector, out_of_frame):
        self.slots  = [vector, vector]
        self.weight = WEIGHT_OUT_OF_FRAME if out_of_frame else 0
        self.flag   = 1 if out_of_frame else 0

    @property
    def marked_out_of_frame(self):
        return self.flag == 1 and self.weight == WEIGHT_OUT_OF_FRAME


class Window:
    """Rolling 32 x 32 window of both fields in one partition.

    Every ring row remembers which stripe row it holds, so a read of a row
    that the fill has already overwritten, or not yet written, raises
    instead of returning stale data.
    """

    def __init__(self):
        self.words = [[[Word((0, 0), False) for _ in range(WINDOW_COLUMNS)]
                       for _ in range(WINDOW_ROWS)] for _ in FIELDS]
        self.resident = [None] * WINDOW_ROWS
        self.stripe   = 0
        self.newest   = -1
        self.last_row = None

    @staticmethod
    def bank(field_index, row, column):
        return 4 * field_index + 2 * (row & 1) + (column & 1)

    @staticmethod
    def address(row, column):
        return ((row >> 1) & 15) << 4 | (column >> 1)

    def start_stripe(self):
        self.stripe  += 1
        self.newest   = -1
        self.last_row = None

    def fill(self, row, beat):
        ring = row % WINDOW_ROWS
        if beat.u == 0:
            self.resident[ring] = (self.stripe, row)
            self.newest = row
        for field_index, vector in zip(FIELDS, (beat.forward, beat.backward)):
            self.words[field_index][ring][beat.u] = Word(vector, beat.out_of_frame)
        if beat.last_row:
            self.last_row = row

    def row_in_stripe(self, row):
        if row < 0 or row > self.newest:
            return False
        return self.last_row is None or row <= self.last_row

    def word(self, field_index, row, column):
        ring = row % WINDOW_ROWS
        if self.resident[ring] != (self.stripe, row):
            raise RuntimeError(f"row {row} is not resident in the window")
        return self.words[field_index][ring][column]

    def in_frame(self, field_index, row, column):
        if not self.row_in_stripe(row):
            return False
        return not self.word(field_index, row, column).marked_out_of_frame


# ============================================================================
# Pass schedule
# ============================================================================

@dataclass(frozen=True)
class Work:
    kind:      str
    row:       int
    columns:   range
    iteration: int = 0


def readout_delay(iterations):
    return 8 if iterations == 0 else 13 + 2 * iterations


def step_work(step, iterations, height=None):
    """Passes of one wavefront step, read-out last.

    The height is None until the row with the last-row mark has arrived,
    which is early enough because no pass reaches beyond the newest row.
    """
    work = [Work("pass0", step - 8,
                 range(FIRST_CORE_COLUMN - iterations, LAST_CORE_COLUMN + iterations + 1))]
    for k in range(1, iterations + 1):
        margin = iterations - k
        work.append(Work("iteration", step - 13 - 2 * k,
                         range(FIRST_CORE_COLUMN - margin, LAST_CORE_COLUMN + margin + 1), k))
    work.append(Work("readout", step - readout_delay(iterations),
                     range(FIRST_CORE_COLUMN, LAST_CORE_COLUMN + 1)))
    return [item for item in work
            if item.row >= 0 and (height is None or item.row < height)]


def stripe_steps(iterations, height):
    return height + readout_delay(iterations)


def vector_passes_per_row(iterations):
    return CORE_COLUMNS * (iterations + 1) + iterations ** 2 + iterations


# ============================================================================
# Pass 0
# ============================================================================

def warp(window, field_index, row, column, vector):
    """Bilinear read of the opposite field, None when out of window."""
    x, y = vector
    dx, dy = x >> BLOCK_SHIFT, y >> BLOCK_SHIFT
    ax, ay = x & 63, y & 63
    if column + dx < 0 or column + dx + 1 > WINDOW_COLUMNS - 1:
        return None
    if dy < -8 or dy > 7:
        return None

    opposite = 1 - field_index
    corners = [(row + dy, column + dx), (row + dy, column + dx + 1),
               (row + dy + 1, column + dx), (row + dy + 1, column + dx + 1)]
    if not all(window.in_frame(opposite, r, c) for r, c in corners):
        return None

    coefficients = ((64 - ax) * (64 - ay), ax * (64 - ay), (64 - ax) * ay, ax * ay)
    vectors = [window.word(opposite, r, c).slots[0] for r, c in corners]
    return tuple((sum(coefficient * vector[axis]
                      for coefficient, vector in zip(coefficients, vectors)) + 2048) >> 12
                 for axis in (0, 1))


def consistency_weight(config, vector, warped):
    x, y = vector
    bx, by = warped
    error = (x + bx) ** 2 + (y + by) ** 2
    magnitude = x * x + y * y + bx * bx + by * by
    threshold = ((config.alpha * magnitude) >> 8) + config.beta
    if error >= threshold:
        return 0
    level = sum(1 for i in range(1, 8) if 8 * error >= i * threshold)
    return WEIGHT_LEVELS[level]


def pass_zero(window, config, row, columns, statistics=None):
    for field_index in FIELDS:
        for column in columns:
            if not window.in_frame(field_index, row, column):
                continue
            word = window.word(field_index, row, column)
            warped = warp(window, field_index, row, column, word.slots[0])
            if warped is None:
                word.weight, word.flag = 0, 1
            else:
                word.weight, word.flag = consistency_weight(config, word.slots[0], warped), 0
            if statistics is not None:
                statistics.count_warp(field_index, word.slots[0], warped is None)


# ============================================================================
# Iteration k
# ============================================================================

def fill_coefficient(config, iteration, weight):
    if weight >= 8:
        return weight
    if 1 <= weight <= iteration - 1:
        return config.fill_weight
    return 0


def weighted_mean(pairs):
    """Rounded mean of (coefficient, vector) pairs, None for a zero sum."""
    total = sum(coefficient for coefficient, _ in pairs)
    if total == 0:
        return None
    return tuple((2 * sum(coefficient * vector[axis] for coefficient, vector in pairs)
                  + total) // (2 * total) for axis in (0, 1))


def iterate(window, config, iteration, field_index, row, columns):
    source, target = (iteration - 1) % 2, iteration % 2
    for column in columns:
        word = window.word(field_index, row, column)
        vector = word.slots[source]
        centre_updated = (window.in_frame(field_index, row, column) and word.flag == 0
                          and word.weight < config.low_weight)
        if centre_updated:
            pairs = []
            for r in (row - 1, row, row + 1):
                for c in (column - 1, column, column + 1):
                    if not window.in_frame(field_index, r, c):
                        continue
                    neighbour = window.word(field_index, r, c)
                    if neighbour.flag:
                        continue
                    pairs.append((fill_coefficient(config, iteration, neighbour.weight),
                                  neighbour.slots[source]))
            mean = weighted_mean(pairs)
            if mean is not None:
                vector = mean
                if word.weight == 0:
                    word.weight = iteration
        word.slots[target] = vector


# ============================================================================
# Read-out
# ============================================================================

def read_out(window, config, row):
    slot = config.iterations % 2
    beats = []
    for column in range(FIRST_CORE_COLUMN, LAST_CORE_COLUMN + 1):
        results = []
        for field_index in FIELDS:
            word = window.word(field_index, row, column)
            results.append(Result(word.slots[slot], word.weight, word.flag))
        beats.append(ResultBeat(results[FORWARD], results[BACKWARD],
                                first_row=row == 0, last_row=row == window.last_row))
    return beats


# ============================================================================
# Partition
# ============================================================================

@dataclass
class Statistics:
    vector_passes: int = 0
    warps:         int = 0
    out_of_window: int = 0
    parity:        tuple = field(default_factory=lambda: (Counter(), Counter()))

    def count_warp(self, field_index, vector, out_of_window):
        self.warps += 1
        self.out_of_window += out_of_window
        self.parity[field_index][(vector[0] >> BLOCK_SHIFT & 1, vector[1] >> BLOCK_SHIFT & 1)] += 1


class Partition:
    def __init__(self):
        self.window     = Window()
        self.statistics = Statistics()

    def run_step(self, config, step, height=None):
        results = []
        for work in step_work(step, config.iterations, height):
            if work.kind == "pass0":
                pass_zero(self.window, config, work.row, work.columns, self.statistics)
            elif work.kind == "iteration":
                for field_index in FIELDS:
                    iterate(self.window, config, work.iteration, field_index,
                            work.row, work.columns)
            else:
                results += read_out(self.window, config, work.row)
            if work.kind != "readout":
                self.statistics.vector_passes += len(work.columns)
        return results

    def run(self, config, beats):
        """Results of every stripe carried by a sequence of fill beats."""
        results = []
        row, expected_u, in_stripe = -1, 0, False
        for beat in beats:
            if beat.u != expected_u:
                raise ValueError(f"fill beat for column {beat.u}, expected {expected_u}")
            if beat.u == 0:
                if beat.first_row:
                    if in_stripe:
                        raise ValueError("first-row mark inside a stripe")
                    self.window.start_stripe()
                    row, in_stripe = 0, True
                elif not in_stripe:
                    raise ValueError("fill row outside a stripe")
                else:
                    row += 1
            self.window.fill(row, beat)
            expected_u = (beat.u + 1) % WINDOW_COLUMNS
            if beat.u != WINDOW_COLUMNS - 1:
                continue

            # row complete
            if not beat.last_row:
                results += self.run_step(config, row)
                continue
            height = row + 1
            for step in range(row, stripe_steps(config.iterations, height)):
                results += self.run_step(config, step, height)
            in_stripe = False
        if in_stripe or expected_u != 0:
            raise ValueError("fill ends inside a stripe")
        return results


def stripe_fill(forward, backward, out_of_frame_columns=()):
    """Fill beats of one stripe from 32-column window fields [row][u]."""
    height = len(forward)
    beats = []
    for row in range(height):
        for u in range(WINDOW_COLUMNS):
            beats.append(FillBeat(u, check_vector(forward[row][u]),
                                  check_vector(backward[row][u]),
                                  first_row=row == 0, last_row=row == height - 1,
                                  out_of_frame=u in out_of_frame_columns))
    return beats


# ============================================================================
# Top: stream joining
# ============================================================================

def start_of_frame(beat):
    return bool(beat >> START_OF_FRAME_BIT & 1)


def join_streams(forward_beats, backward_beats, frames):
    """Cut both streams into frames, dropping beats ahead of each mark."""
    joined, discarded, stream_errors = [], [0, 0], 0
    position = [0, 0]
    streams = (forward_beats, backward_beats)
    for frame in frames:
        cut = []
        for field_index, stream in enumerate(streams):
            while position[field_index] < len(stream) \
                    and not start_of_frame(stream[position[field_index]]):
                position[field_index] += 1
                discarded[field_index] += 1
            begin = position[field_index]
            end = begin + frame.input_beats()
            if end > len(stream):
                raise ValueError(f"stream {field_index} ends inside a frame")
            cut.append(stream[begin:end])
            stream_errors += sum(start_of_frame(beat) for beat in stream[begin + 1:end])
            position[field_index] = end
        joined.append(tuple(cut))
    return joined, discarded, stream_errors


# ============================================================================
# Top: dealing
# ============================================================================

def deal(frame, forward_beats, backward_beats):
    """Fill beats of every partition, one list per group."""
    groups = []
    index = 0
    for group, stripes in enumerate(frame.group_sizes()):
        fills = [[] for _ in range(stripes)]
        for row in range(frame.height):
            for beat in range(4 * stripes + 4):
                for slot in range(4):
                    local = 4 * beat + slot - HALO_COLUMNS
                    column = frame.partitions * CORE_COLUMNS * group + local
                    out_of_frame = not 0 <= column < frame.block_columns
                    forward = unpack_vector(forward_beats[index] >> (32 * slot))
                    backward = unpack_vector(backward_beats[index] >> (32 * slot))
                    for partition in range(stripes):
                        u = local - CORE_COLUMNS * partition + HALO_COLUMNS
                        if 0 <= u < WINDOW_COLUMNS:
                            fills[partition].append(FillBeat(
                                u, forward, backward, first_row=row == 0,
                                last_row=row == frame.height - 1,
                                out_of_frame=out_of_frame))
                index += 1
        groups.append(fills)
    return groups


# ============================================================================
# Top: merge and output
# ============================================================================

def merge(frame, group_results):
    """Output beats of both streams from the results of every group."""
    outputs = ([], [])
    first = True
    for results in group_results:
        for row in range(frame.height):
            ordered = [beat for partition_results in results
                       for beat in partition_results[CORE_COLUMNS * row:CORE_COLUMNS * (row + 1)]]
            for begin in range(0, len(ordered), 4):
                four = ordered[begin:begin + 4]
                for field_index, stream in zip(FIELDS, outputs):
                    word = 0
                    for slot, beat in enumerate(four):
                        result = beat.backward if field_index else beat.forward
                        word |= result.output_slot(first and slot == 0) << (32 * slot)
                    stream.append(word)
                first = False
    return outputs


@dataclass
class FrameReport:
    forward:       list = field(default_factory=list)
    backward:      list = field(default_factory=list)
    out_of_window: tuple = (0, 0)
    results:       list = field(default_factory=list)


class Top:
    def __init__(self, partitions, max_iterations):
        if not 0 <= max_iterations <= PARTITION_ITERATIONS:
            raise ValueError(f"iteration limit {max_iterations} outside 0..{PARTITION_ITERATIONS}")
        self.max_iterations = max_iterations
        self.partitions = [Partition() for _ in range(partitions)]

    def frame_config(self, frame):
        """Configuration the partitions see, N saturated as by ITER."""
        if frame.partitions != len(self.partitions):
            raise ValueError(f"frame laid out for {frame.partitions} partitions, "
                             f"unit has {len(self.partitions)}")
        return replace(frame.config,
                       iterations=min(frame.config.iterations, self.max_iterations))

    def run_frame(self, frame, forward_beats, backward_beats):
        config = self.frame_config(frame)
        group_results = []
        for fills in deal(frame, forward_beats, backward_beats):
            group_results.append([self.partitions[p].run(config, beats)
                                  for p, beats in enumerate(fills)])
        forward, backward = merge(frame, group_results)
        results = [beat for results in group_results
                   for partition_results in results for beat in partition_results]
        flagged = (sum(beat.forward.flag for beat in results),
                   sum(beat.backward.flag for beat in results))
        return FrameReport(forward, backward, flagged, results)

    def run(self, frames, forward_beats, backward_beats):
        joined, discarded, stream_errors = join_streams(forward_beats, backward_beats, frames)
        reports = [self.run_frame(frame, *beats) for frame, beats in zip(frames, joined)]
        return reports, discarded, stream_errors


def input_stream(frame, forward, backward, halo_vector):
    """Input beats of one frame from fields [row][block column].

    Ignored bits are left clear. halo_vector(field, row, column) supplies
    the vectors of halo columns outside the frame.
    """
    streams = ([], [])
    for group, stripes in enumerate(frame.group_sizes()):
        for row in range(frame.height):
            for beat in range(4 * stripes + 4):
                words = [0, 0]
                for slot in range(4):
                    column = frame.partitions * CORE_COLUMNS * group + 4 * beat + slot - HALO_COLUMNS
                    for field_index, source in zip(FIELDS, (forward, backward)):
                        if 0 <= column < frame.block_columns:
                            vector = source[row][column]
                        else:
                            vector = halo_vector(field_index, row, column)
                        words[field_index] |= pack_vector(check_vector(vector)) << (32 * slot)
                for field_index in FIELDS:
                    streams[field_index].append(words[field_index])
    for stream in streams:
        stream[0] |= 1 << START_OF_FRAME_BIT
    return streams
