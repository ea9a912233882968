# FIXED PARAMETERS
K_DEFAULT = 8
REGIONS = 256
SHIFT = 12
WINDOW_LOG2 = 10
WINDOW = 1 << WINDOW_LOG2
ESTIMATOR_CONSTANT = 8192
SCALE_MAX = 4095
SCALE_RESET = 256
LLR_MAX = 31
DECISION_LATENCY = 9
LLR_LATENCY = 12
SCALE_DELAY = 17
COPY_DROPPED = 258
BITS = 6
LANES = 4

# ENGINEERING CHANGES
ROUNDING_HALF = 1 << (SHIFT - 1)        # ECO 1: added before the shift
THRESHOLD_RESET = 4095                  # ECO 2: never drops, because d[16:5] <= 4064
THRESHOLD_SHIFT = 5                     # the compare takes d[16:5]
REVISIONS = {
    "base": {"rounding": False, "threshold": False},
    "eco1": {"rounding": True, "threshold": False},
    "eco2": {"rounding": True, "threshold": True},
}


# WORD HELPERS
def to_signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def to_unsigned8(value):
    return value & 0xFF


def region_of(i, q):
    return (((to_unsigned8(i) >> 4) ^ 0x8) << 4) | ((to_unsigned8(q) >> 4) ^ 0x8)


def region_bounds(region):
    """Inclusive signed I and Q ranges of a region."""
    i_low = ((region >> 4) - 8) * 16
    q_low = ((region & 0xF) - 8) * 16
    return (i_low, i_low + 15), (q_low, q_low + 15)


class Candidate:
    __slots__ = ("ci", "cq", "label", "valid")

    def __init__(self, ci, cq, label, valid):
        self.ci = ci
        self.cq = cq
        self.label = label
        self.valid = valid

    def __repr__(self):
        return f"Candidate({self.ci}, {self.cq}, {self.label}, {int(self.valid)})"


class Table:
    """Coordinate and label words of the 256 regions, eight candidates each."""

    def __init__(self, coord_words=None, label_words=None):
        self.coord = list(coord_words) if coord_words is not None else [0] * REGIONS
        self.label = list(label_words) if label_words is not None else [0] * REGIONS

    def candidates(self, region, k=K_DEFAULT):
        coord_word = self.coord[region]
        label_word = self.label[region]
        result = []
        for slot in range(k):
            pair = (coord_word >> (16 * slot)) & 0xFFFF
            byte = (label_word >> (8 * slot)) & 0xFF
            result.append(Candidate(to_signed8(pair >> 8), to_signed8(pair), byte & 0x3F, bool(byte & 0x80)))
        return result

    def set_region(self, region, candidates):
        if len(candidates) != 8:
            raise ValueError("a region word holds exactly eight candidates")
        coord_word = 0
        label_word = 0
        for slot, cand in enumerate(candidates):
            if not (-128 <= cand.ci <= 127 and -128 <= cand.cq <= 127 and 0 <= cand.label <= 63):
                raise ValueError(f"region {region} slot {slot}: {cand} out of range")
            coord_word |= ((to_unsigned8(cand.ci) << 8) | to_unsigned8(cand.cq)) << (16 * slot)
            label_word |= ((0x80 if cand.valid else 0) | cand.label) << (8 * slot)
        self.coord[region] = coord_word
        self.label[region] = label_word

    def write_hex(self, coord_path, label_path, comment):
        with open(coord_path, "w") as handle:
            handle.write(f"// {comment}\n")
            for word in self.coord:
                handle.write(f"{word:032x}\n")
        with open(label_path, "w") as handle:
            handle.write(f"// {comment}\n")
            for word in self.label:
                handle.write(f"{word:016x}\n")

    @classmethod
    def read_hex(cls, coord_path, label_path):
        return cls(read_hex_words(coord_path, 128), read_hex_words(label_path, 64))


def read_hex_words(path, width):
    """Read a $readmemh file without address markers. Every data line must hold one word."""
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            if len(text) != width // 4:
                raise ValueError(f"{path}:{number}: expected {width // 4} hex digits, got '{text}'")
            words.append(int(text, 16))
    if len(words) != REGIONS:
        raise ValueError(f"{path}: {len(words)} words, expected {REGIONS}")
    return words


# DEMAPPING
def saturate(value):
    return max(-LLR_MAX, min(LLR_MAX, value))


def llr_value(m1, m0, scale, rounding=False):
    if m1 is None:
        return LLR_MAX
    if m0 is None:
        return -LLR_MAX
    # Python's >> on a negative int is an arithmetic shift, so it truncates toward minus infinity. Adding the
    # half first rounds to nearest with ties toward plus infinity, for both signs.
    product = (m1 - m0) * scale
    if rounding:
        product += ROUNDING_HALF
    return saturate(product >> SHIFT)


def threshold_keeps(distance, threshold):
    return (distance >> THRESHOLD_SHIFT) <= threshold


class Result:
    """found is the error port's valid, dec_valid the decision port's, which the threshold can drop."""
    __slots__ = ("dec_valid", "found", "ci", "cq", "distance", "llrs", "trees")

    def __init__(self, dec_valid, ci, cq, distance, llrs, trees, found=None):
        self.dec_valid = dec_valid
        self.found = dec_valid if found is None else found
        self.ci = ci
        self.cq = cq
        self.distance = distance
        self.llrs = llrs
        self.trees = trees

    def __repr__(self):
        return (f"Result(dec_valid={int(self.dec_valid)}, ci={self.ci}, cq={self.cq}, "
                f"distance={self.distance}, llrs={self.llrs})")


def demap(i, q, candidates, scale, rounding=False, threshold=THRESHOLD_RESET):
    distances = [(i - c.ci) ** 2 + (q - c.cq) ** 2 for c in candidates]

    # nearest, lowest slot on a tie
    nearest = None
    for slot, cand in enumerate(candidates):
        if cand.valid and (nearest is None or distances[slot] < distances[nearest]):
            nearest = slot
    if nearest is None:
        return Result(False, 0, 0, None, [0] * BITS, [[None, None] for _ in range(BITS)])

    # masked minimum trees
    trees = [[None, None] for _ in range(BITS)]
    for slot, cand in enumerate(candidates):
        if not cand.valid:
            continue
        for bit in range(BITS):
            side = (cand.label >> bit) & 1
            current = trees[bit][side]
            if current is None or distances[slot] < current:
                trees[bit][side] = distances[slot]

    llrs = [llr_value(trees[bit][1], trees[bit][0], scale, rounding) for bit in range(BITS)]
    best = candidates[nearest]
    kept = threshold_keeps(distances[nearest], threshold)
    return Result(kept, best.ci, best.cq, distances[nearest], llrs, trees, found=True)


def demap_symbol(table, i, q, scale, k=K_DEFAULT, rounding=False, threshold=THRESHOLD_RESET):
    return demap(i, q, table.candidates(region_of(i, q), k), scale, rounding, threshold)


def pack_llrs(llrs):
    word = 0
    for bit, value in enumerate(llrs):
        word |= (value & 0x3F) << (6 * bit)
    return word


def unpack_llrs(word):
    return [((word >> (6 * bit)) & 0x3F) - (64 if (word >> (6 * bit)) & 0x20 else 0) for bit in range(BITS)]


def vector_word(i, q, scale, result, threshold=None):
    """96 bits, or 112 with the decision threshold at [111:100]."""
    word = 0 if threshold is None else (threshold & 0xFFF) << 100
    word |= ((to_unsigned8(i) << 8) | to_unsigned8(q)) << 80
    word |= (scale & 0xFFF) << 64
    word |= int(result.dec_valid) << 52
    word |= ((to_unsigned8(result.ci) << 8) | to_unsigned8(result.cq)) << 36
    word |= pack_llrs(result.llrs)
    return word


def vector_threshold(word):
    return (word >> 100) & 0xFFF


def decode_vector(word):
    return {
        "i": to_signed8(word >> 88),
        "q": to_signed8(word >> 80),
        "scale": (word >> 64) & 0xFFF,
        "dec_valid": bool((word >> 52) & 1),
        "ci": to_signed8(word >> 44),
        "cq": to_signed8(word >> 36),
        "llrs": unpack_llrs(word & ((1 << 36) - 1)),
    }


# NOISE ESTIMATOR
def scale_from_mean(mean):
    if mean == 0:
        return SCALE_MAX
    return min(SCALE_MAX, ESTIMATOR_CONSTANT // mean)


class NoiseEstimator:
    """Counts valid decisions per sampled cycle and closes windows of at least 1024."""

    def __init__(self):
        self.count = 0
        self.total = 0

    def add_cycle(self, distances):
        """Add one cycle of valid nearest distances. Returns the window's mean if it closed."""
        for distance in distances:
            self.count += 1
            self.total += distance
        if self.count < WINDOW:
            return None
        mean = self.total >> WINDOW_LOG2
        self.count = 0
        self.total = 0
        return mean


# COPY BURST
def copy_table_for(sample_edge, copy_edge, old_table, new_table):
    """Table that a symbol sampled at sample_edge reads, or None when it is dropped."""
    if sample_edge <= copy_edge:
        return old_table
    if sample_edge <= copy_edge + COPY_DROPPED:
        return None
    return new_table


# CYCLE MODEL
RESET_TO_IDLE = 4           # valids low from edge e0+4 after rst_n falls
RESET_TO_TOP_RUN = 5        # top out of reset at edge r0+5 after rst_n rises


class PinOutputs:
    __slots__ = ("dec_valid", "dec_data", "llr_valid", "llr_data", "llr_options")

    def __init__(self, dec_valid, dec_data, llr_valid, llr_options):
        self.dec_valid = dec_valid
        self.dec_data = dec_data
        self.llr_valid = llr_valid
        self.llr_options = llr_options
        self.llr_data = llr_options[0] if llr_options is not None and len(llr_options) == 1 else None

    def dec_valid_word(self):
        return sum(int(valid) << lane for lane, valid in enumerate(self.dec_valid))

    def dec_data_word(self):
        """None while the pins hold no known value."""
        if self.dec_data is None:
            return None
        word = 0
        for lane, (ci, cq) in enumerate(self.dec_data):
            word |= ((to_unsigned8(ci) << 8) | to_unsigned8(cq)) << (16 * lane)
        return word

    def llr_data_words(self):
        """Every llr_data value the pins may show, empty while they hold no known value."""
        if self.llr_options is None:
            return []
        words = []
        for lanes in self.llr_options:
            words.append(sum(pack_llrs(lanes[lane]) << (36 * lane) for lane in range(LANES)))
        return words


class CycleModel:
    """Core clock domain at the pins, edge by edge, from an edge at which the lanes are out of reset.

    Inputs for edge n are the values sampled at edge n, and run() returns the outputs sampled
    at edge n. Data that has never been loaded, or may have changed in a reset, is None.
    """

    def __init__(self, table=None, k=K_DEFAULT, revision="base"):
        self.k = k
        self.table = table
        self.rounding = REVISIONS[revision]["rounding"]
        self.has_threshold = REVISIONS[revision]["threshold"]
        self.copies = []
        self.loads = []
        self.threshold_loads = []
        self.clears = []
        self.resets = []

    def copy(self, edge, new_table):
        """The core accepts COPY at this edge."""
        self.copies.append((edge, new_table))

    def load(self, edge, enable, value, end_edge=None, threshold=THRESHOLD_RESET):
        """The core accepts LOAD at edge, and the host transfer ends by end_edge.

        The override scale is certain only for symbols sampled after end_edge. Symbols sampled
        from edge-11 to end_edge may see either scale, so they get both LLR options. The threshold
        goes to the lanes at edge+1 and is used by the symbols sampled from edge-6 on.
        """
        self.loads.append((edge, edge if end_edge is None else end_edge, bool(enable), value & 0xFFF))
        if self.has_threshold:
            self.threshold_loads.append((edge, threshold & 0xFFF))

    def clear_threshold(self, first_edge, last_edge):
        """The lanes' clear from hresetn is set at the edges first_edge to last_edge."""
        self.clears.append((first_edge, last_edge))

    def reset(self, fall_edge, rise_edge):
        """rst_n falls between fall_edge and the next edge, and rises between rise_edge and the next."""
        if rise_edge - fall_edge < 48:
            raise ValueError("rst_n must stay low for at least 48 cycles")
        self.resets.append((fall_edge, rise_edge))

    # table or drop per sampled edge
    def _tables(self, cycles):
        tables = []
        for edge in range(cycles):
            table = self.table
            start = -1
            for copy_edge, new_table in self.copies:
                if start < copy_edge < edge:
                    start, table = copy_edge, new_table
            if start >= 0 and edge <= start + COPY_DROPPED:
                table = None
            for fall, _ in self.resets:
                if fall < edge and start <= fall:
                    table = None
            tables.append(table)
        return tables

    # estimator windows, independent of the scale
    def _windows(self, cycles, tables, symbols):
        estimator = NoiseEstimator()
        closes = []
        resets = {fall + 1 for fall, _ in self.resets}
        for edge in range(cycles):
            if edge in resets:
                estimator = NoiseEstimator()
            if symbols[edge] is None or tables[edge] is None:
                continue
            distances = []
            for i, q in symbols[edge]:
                result = demap_symbol(tables[edge], i, q, SCALE_RESET, self.k)
                if result.found:
                    distances.append(result.distance)
            mean = estimator.add_cycle(distances)
            if mean is not None:
                closes.append((edge, mean, scale_from_mean(mean)))
        return closes

    # possible scales per sampled edge
    def _scales(self, cycles, closes):
        events = []
        for fall, _ in self.resets:
            events.append((fall + 1, 0, "reset", None))
        for edge, _, quotient in closes:
            # A quotient still in the divider when rst_n falls never loads.
            if any(edge <= fall < edge + SCALE_DELAY for fall, _ in self.resets):
                continue
            events.append((edge + SCALE_DELAY, 1, "window", (edge, quotient)))
        for edge, end_edge, enable, value in self.loads:
            events.append((edge, 2, "load", (end_edge, enable, value)))
        events.sort(key=lambda event: (event[0], event[1]))

        scale = [{SCALE_RESET} for _ in range(cycles)]
        current = SCALE_RESET
        override = False
        for when, _, kind, data in events:
            if kind == "reset":
                current, override = SCALE_RESET, False
                start = when
            elif kind == "window":
                # The override must be off both when the window closes and when its quotient loads.
                close_edge, quotient = data
                if override or self._override_at(close_edge):
                    continue
                current = quotient
                start = when
            else:
                end_edge, enable, value = data
                override = enable
                if not enable:
                    continue
                for edge in range(max(0, when - LLR_LATENCY + 1), min(cycles, end_edge + 1)):
                    scale[edge] = scale[edge] | {value}
                current = value
                start = end_edge + 1
            for edge in range(max(0, start), cycles):
                scale[edge] = {current}
        return [sorted(options) for options in scale]

    # lane threshold register after each edge
    def _thresholds(self, cycles):
        loads = {edge + 1: value for edge, value in self.threshold_loads}
        held = set()
        for first, last in self.clears:
            held.update(range(first, last + 1))
        for fall, rise in self.resets:
            held.update(range(fall + RESET_TO_IDLE, rise + RESET_TO_TOP_RUN + 1))
        registers = []
        value = THRESHOLD_RESET
        for edge in range(cycles):
            if edge in held:
                value = THRESHOLD_RESET
            elif edge in loads:
                value = loads[edge]
            registers.append(value)
        return registers

    def _override_at(self, edge):
        enable = False
        latest = -1
        for load_edge, _, load_enable, _ in self.loads:
            if latest < load_edge <= edge:
                latest, enable = load_edge, load_enable
        for fall, _ in self.resets:
            if latest <= fall < edge:
                enable = False
        return enable

    def run(self, inputs):
        """inputs: one (sym_valid, [(i, q)] * 4) per edge."""
        for copy_edge, _ in self.copies:
            for fall, rise in self.resets:
                if fall < copy_edge < rise + RESET_TO_TOP_RUN:
                    raise ValueError(f"copy at edge {copy_edge} while the core is in reset")

        cycles = len(inputs)
        symbols = [list(lanes) if valid else None for valid, lanes in inputs]
        tables = self._tables(cycles)
        self.window_closes = self._windows(cycles, tables, symbols)
        self.scales = self._scales(cycles, self.window_closes)
        registers = self._thresholds(cycles + DECISION_LATENCY)

        # demap every accepted symbol
        results = [None] * cycles
        for edge in range(cycles):
            if symbols[edge] is None or tables[edge] is None:
                continue
            options = []
            decisions = None
            # The dec_valid register loads at edge+8 with the threshold held since edge+7.
            threshold = registers[edge + DECISION_LATENCY - 2]
            for scale in self.scales[edge]:
                lanes = [demap_symbol(tables[edge], i, q, scale, self.k, self.rounding, threshold)
                         for i, q in symbols[edge]]
                decisions = lanes
                options.append([r.llrs for r in lanes])
            results[edge] = (decisions, options)

        # outputs at the pins
        outputs = []
        dec_data = None
        llr_options = None
        for edge in range(cycles):
            dec_valid = [False] * LANES
            llr_valid = False
            for fall, _ in self.resets:
                if edge == fall + RESET_TO_IDLE:
                    dec_data = None
                    llr_options = None

            source = edge - DECISION_LATENCY
            if source >= 0 and results[source] is not None and not self._lost(source, edge):
                decisions = results[source][0]
                dec_valid = [r.dec_valid for r in decisions]
                dec_data = [(r.ci, r.cq) for r in decisions]

            source = edge - LLR_LATENCY
            if source >= 0 and results[source] is not None and not self._lost(source, edge):
                llr_valid = True
                llr_options = results[source][1]

            outputs.append(PinOutputs(dec_valid, dec_data, llr_valid, llr_options))
        return outputs

    def _lost(self, sample_edge, output_edge):
        """A result in flight when rst_n falls never reaches the pins."""
        return any(sample_edge - 3 <= fall <= output_edge - RESET_TO_IDLE for fall, _ in self.resets)
