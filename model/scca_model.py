# ============================================================================
# scca_model.py          Transaction-level reference model of the block
# ============================================================================

from collections import deque
from dataclasses import dataclass, field, replace

# ============================================================================
# Sizes
# ============================================================================

CHAINS = 8
GROUP_TONES = 32
COMPONENT_BITS = 24
TRACE_BITS = 27
RADIO_SUBCHANNELS = (16, 8)
RADIO_FIRST_WORD = (0, 128)
RADIO_WORDS = (128, 64)
RADIO_FIRST_BIT = (0, 16)
WORDS_PER_SUBCHANNEL = 8

# Entry e >= 8 of a matrix word, in row order of the upper triangle
PAIRS = [(i, j) for i in range(CHAINS) for j in range(i + 1, CHAINS)]

KIND_WINDOW = 1
KIND_USIG = 2

CLASS_OWN = 0
CLASS_SRG = 1
CLASS_FOREIGN = 2
CLASS_NAMES = ("own", "srg", "foreign")

SUBCHANNELS_OF_BW = (1, 2, 4, 8, 16, 16, 0, 0)


# ============================================================================
# Integer helpers
# ============================================================================

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def msb(value):
    return value.bit_length() - 1


def shift(value, amount):
    # Python's >> on a negative int rounds toward minus infinity, as >>> does.
    return value >> amount if amount >= 0 else value << -amount


# ============================================================================
# Tone beats
# ============================================================================

def pack_beat(chains):
    data = 0
    for c, (i_part, q_part) in enumerate(chains):
        data |= (i_part & 0xFF) << (16 * c)
        data |= (q_part & 0xFF) << (16 * c + 8)
    return data


def unpack_beat(data):
    return [(to_signed(data >> (16 * c), 8), to_signed(data >> (16 * c + 8), 8))
            for c in range(CHAINS)]


def word_of(radio, index):
    if radio == 0:
        return (index >> 5) & 0x7F
    return 128 + ((index >> 5) & 0x3F)


def subchannel_of_word(word):
    if word < 128:
        return word // WORDS_PER_SUBCHANNEL
    return (word - 128) // WORDS_PER_SUBCHANNEL


# ============================================================================
# Group matrices
# ============================================================================

def zero_components():
    return [0] * 64


def outer_product(chains):
    """Components of x * x^H for one tone, in stored order."""
    parts = list(chains)
    components = [i * i + q * q for (i, q) in parts]
    for (a, b) in PAIRS:
        ia, qa = parts[a]
        ib, qb = parts[b]
        # x_a * conj(x_b)
        components.append(ia * ib + qa * qb)
        components.append(qa * ib - ia * qb)
    return components


def add_components(total, extra):
    return [x + y for x, y in zip(total, extra)]


def wrap_components(components):
    return [to_signed(v, COMPONENT_BITS) for v in components]


def group_components(tones):
    """Exact components of the sum of outer products over a list of tones."""
    total = zero_components()
    for chains in tones:
        total = add_components(total, outer_product(chains))
    return total


def hermitian(components):
    """Full 8x8 matrix as two integer tables (real, imaginary)."""
    real = [[0] * CHAINS for _ in range(CHAINS)]
    imag = [[0] * CHAINS for _ in range(CHAINS)]
    for k in range(CHAINS):
        real[k][k] = components[k]
    for n, (a, b) in enumerate(PAIRS):
        re = components[CHAINS + 2 * n]
        im = components[CHAINS + 2 * n + 1]
        real[a][b], imag[a][b] = re, im
        real[b][a], imag[b][a] = re, -im
    return real, imag


def pack_word(components):
    word = 0
    for k, value in enumerate(components):
        word |= (value & 0xFFFFFF) << (24 * k)
    return word


def unpack_word(word):
    return [to_signed(word >> (24 * k), COMPONENT_BITS) for k in range(64)]


# ============================================================================
# Detector
# ============================================================================

@dataclass
class DetectorResult:
    trace: int
    dominant: bool
    shift: int = 0
    trace_normalized: int = 0
    p: int = 0
    q: int = 0
    start_signs: tuple = ()
    y_parts: list = field(default_factory=list)

    def estimate(self):
        """Largest-eigenvalue estimate of the unnormalized matrix."""
        if self.q == 0:
            return 0.0
        return self.p / self.q * 2.0 ** self.shift


def _multiply(real, imag, vector):
    result = []
    for i in range(CHAINS):
        re = 0
        im = 0
        for j in range(CHAINS):
            xr, xi = vector[j]
            re += real[i][j] * xr - imag[i][j] * xi
            im += real[i][j] * xi + imag[i][j] * xr
        result.append((re, im))
    return result


def _normalize_vector(vector):
    largest = max(max(abs(re), abs(im)) for re, im in vector)
    if largest == 0:
        return [(0, 0)] * CHAINS
    amount = msb(largest) - 14
    return [(shift(re, amount), shift(im, amount)) for re, im in vector]


def _start_vector(real, imag, rule):
    if rule == "column":
        # Earlier planned rule, kept to show that the tests catch it
        column = max(range(CHAINS), key=lambda k: (real[k][k], -k))
        return [(real[k][column], imag[k][column]) for k in range(CHAINS)], ()
    signs = [1]
    for k in range(1, CHAINS):
        total = sum(signs[m] * real[m][k] for m in range(k))
        positive = total >= 0
        if rule == "flipped":
            positive = not positive
        signs.append(1 if positive else -1)
    return [(sign << 14, 0) for sign in signs], tuple(signs)


def detect(components, tau, tr_min, start_rule="sign"):
    """Trace and dominance bit of one stored word (64 signed 24-bit values)."""
    diagonal = components[:CHAINS]
    trace = sum(diagonal) & ((1 << TRACE_BITS) - 1)

    # Normalization by the largest diagonal entry
    largest = max(diagonal)
    amount = msb(largest) - 14 if largest > 0 else 0
    normalized = [shift(v, amount) for v in components]
    trace_normalized = sum(normalized[:CHAINS])
    real, imag = hermitian(normalized)

    # Power iterations
    x, signs = _start_vector(real, imag, start_rule)
    y_parts = []
    for t in range(1, 5):
        y = _multiply(real, imag, x)
        y_parts.append(y)
        if t < 4:
            x = _normalize_vector(y)

    # Trace test
    p = sum(xr * yr + xi * yi for (xr, xi), (yr, yi) in zip(x, y))
    q = sum(xr * xr + xi * xi for xr, xi in x)
    dominant = (trace >= tr_min and q > 0
                and p * (1 << 16) >= tau * trace_normalized * q)
    return DetectorResult(trace, dominant, amount, trace_normalized, p, q,
                          signs, y_parts)


def critical_tau(result):
    """Largest TAU at which the word is still dominant, or None."""
    if result.q <= 0 or result.trace_normalized <= 0:
        return None
    return (result.p << 16) // (result.trace_normalized * result.q)


# ============================================================================
# Subchannel mask and color class
# ============================================================================

def subchannel_mask(radio, chan, bw, punct):
    """24-bit mask of the subchannels that a U-SIG covers."""
    count = SUBCHANNELS_OF_BW[bw & 7]
    covered = set(range(chan, chan + count))
    if count >= 4 and 1 <= punct <= count:
        covered.discard(chan + punct - 1)
    if count >= 8 and count + 1 <= punct <= count + count // 2:
        first = chan + 2 * (punct - count - 1)
        covered.discard(first)
        covered.discard(first + 1)
    last = RADIO_SUBCHANNELS[radio] - 1
    mask = 0
    for s in covered:
        if s <= last:
            mask |= 1 << (RADIO_FIRST_BIT[radio] + s)
    return mask


def color_class(color, own_color, srg_bitmap):
    # Color 0 names no BSS, so it is own even where bit 0 of the bitmap is set.
    if color == 0 or color == own_color:
        return CLASS_OWN
    if (srg_bitmap >> color) & 1:
        return CLASS_SRG
    return CLASS_FOREIGN


# ============================================================================
# Configuration
# ============================================================================

@dataclass(frozen=True)
class Config:
    en0: int = 1
    en1: int = 1
    w: int = 1
    own_color: int = 0
    srg_bitmap: int = 0
    energy_thr: int = 0x00010000
    obss_pd_thr: int = 0x00040000
    tau: int = 0x8000
    tr_min: int = 0x100
    ndom: int = 4

    def enabled(self, radio):
        return bool(self.en1 if radio else self.en0)

    def registers(self):
        """Register offsets and values of this set (Section 7.2)."""
        ctrl = (self.en0 & 1) | (self.en1 & 1) << 1 | ((self.w - 1) & 3) << 4
        return [
            (0x004, ctrl),
            (0x008, self.own_color & 0x3F),
            (0x00C, self.srg_bitmap & 0xFFFFFFFF),
            (0x010, self.srg_bitmap >> 32 & 0xFFFFFFFF),
            (0x014, self.energy_thr & 0xFFFFFFFF),
            (0x018, self.obss_pd_thr & 0xFFFFFFFF),
            (0x01C, self.tau & 0xFFFF),
            (0x020, self.tr_min & 0xFFFFFFFF),
            (0x024, self.ndom & 0xF),
        ]


# ============================================================================
# Records
# ============================================================================

@dataclass
class Record:
    kind: int
    value: int
    radio: int = 0
    window: int = -1
    usig: int = -1

    @property
    def sequence(self):
        return self.value >> 54 & 0xFF


def window_record(radio, busy, obss, reuse, sequence):
    return (KIND_WINDOW << 62 | (sequence & 0xFF) << 54 | radio << 48
            | (reuse & 0xFFFF) << 32 | (obss & 0xFFFF) << 16 | busy & 0xFFFF)


def usig_record(obss, reuse, last_class, sequence):
    return (KIND_USIG << 62 | (sequence & 0xFF) << 54 | last_class << 49
            | (reuse & 0xFFFFFF) << 24 | obss & 0xFFFFFF)


def decode_record(value):
    kind = value >> 62
    fields = {"kind": kind, "sequence": value >> 54 & 0xFF}
    if kind == KIND_WINDOW:
        fields.update(radio=value >> 48 & 1, busy=value & 0xFFFF,
                      obss=value >> 16 & 0xFFFF, reuse=value >> 32 & 0xFFFF)
    else:
        fields.update(obss=value & 0xFFFFFF, reuse=value >> 24 & 0xFFFFFF,
                      usig_class=value >> 49 & 3)
    return fields


# ============================================================================
# Block model
# ============================================================================

@dataclass
class Window:
    number: int
    snapshot: Config
    words: dict = field(default_factory=dict)
    lasts: int = 0


@dataclass
class Report:
    radio: int
    window: int
    snapshot: Config
    results: dict
    valid: frozenset = frozenset()


class Model:
    """
    Events are given in port order. A window report waits until report() or
    sync() is called, so the caller places it against later U-SIGs. With
    stale_low the model keeps low_s across a U-SIG, as the specification's
    Section 6.1 reads; by default a U-SIG clears low_s where it updates.
    """

    def __init__(self, config=Config(), start_rule="sign", stale_low=False):
        self.start_rule = start_rule
        self.stale_low = stale_low
        self.applied = None
        self.windows = [None, None]
        self.window_count = [0, 0]
        self.reports = deque()
        self.open_group = None
        self.closes = 0
        self.obss = [0] * 24
        self.sr = [0] * 24
        self.low = [0] * 24
        self.old = [0] * 24
        self.last_class = CLASS_OWN
        self.usig_count = 0
        self.window_results = []
        self.stats = dict(tones=0, dropped=0, usig=0, usig_obss=0,
                          windows0=0, windows1=0, records=0)

        # Flag port
        self.ready = True
        self.port = None
        self.owed = False
        self.waiting = (deque(), deque())
        self.sequence = 0
        self.records = []

        self.apply_config(config)

    # ------------------------------------------------------------------
    # Configuration
    # ------------------------------------------------------------------

    def apply_config(self, config):
        first = self.applied is None
        previous = self.applied
        self.applied = config
        for radio in (0, 1):
            now = config.enabled(radio)
            before = previous.enabled(radio) if previous else False
            if now and (first or not before):
                self._start_window(radio)
            elif before and not now:
                self._abandon(radio)

    def _start_window(self, radio):
        self.windows[radio] = Window(self.window_count[radio], self.applied)
        self.window_count[radio] += 1

    def _abandon(self, radio):
        # Only a window that was open at the U-SIG counts down, and that is
        # the case exactly where every open window is counted.
        open_before = self.windows_open(radio)
        if self.open_group and self.open_group["radio"] == radio:
            self.open_group = None
        self.windows[radio] = None
        self._count_down(radio, only_count=open_before)

    def _count_down(self, radio, only_count=None):
        first = RADIO_FIRST_BIT[radio]
        for g in range(first, first + RADIO_SUBCHANNELS[radio]):
            if only_count is not None and self.old[g] != only_count:
                continue
            if self.old[g] > 0:
                self.old[g] -= 1

    # ------------------------------------------------------------------
    # Tone stream
    # ------------------------------------------------------------------

    def tone(self, radio, index, data, last=False):
        chains = unpack_beat(data) if isinstance(data, int) else list(data)
        self.stats["tones"] += 1
        word = word_of(radio, index)

        # A dropped beat leaves the open group as it is. Disabling a radio has
        # already discarded that radio's own group.
        if not self.applied.enabled(radio):
            self.stats["dropped"] += 1
            return

        group = self.open_group
        if group and (group["radio"] != radio or group["word"] != word):
            self._close()
        if self.open_group is None:
            self.open_group = dict(radio=radio, word=word,
                                   components=zero_components())
        group = self.open_group
        group["components"] = add_components(group["components"],
                                             outer_product(chains))
        if index & 31 == 31 or last:
            self._close()
        if last:
            window = self.windows[radio]
            window.lasts += 1
            if window.lasts >= window.snapshot.w:
                self._end_window(radio)

    def _close(self):
        group = self.open_group
        self.open_group = None
        self.closes += 1
        window = self.windows[group["radio"]]
        stored = window.words.get(group["word"], zero_components())
        window.words[group["word"]] = wrap_components(
            add_components(stored, group["components"]))

    def _end_window(self, radio):
        window = self.windows[radio]
        snapshot = window.snapshot
        results = {}
        first = RADIO_FIRST_WORD[radio]
        for word in range(first, first + RADIO_WORDS[radio]):
            if word in window.words:
                results[word] = detect(window.words[word], snapshot.tau,
                                       snapshot.tr_min, self.start_rule)
            else:
                results[word] = DetectorResult(0, False)
        self.reports.append(Report(radio, window.number, snapshot, results,
                                   frozenset(window.words)))
        self._start_window(radio)

    def windows_open(self, radio):
        pending = sum(1 for report in self.reports if report.radio == radio)
        return pending + (1 if self.windows[radio] is not None else 0)

    # ------------------------------------------------------------------
    # Window reports
    # ------------------------------------------------------------------

    def report(self):
        """Apply the oldest waiting window report and offer its record."""
        job = self.reports.popleft()
        radio = job.radio
        config = job.snapshot
        busy = obss = reuse = 0
        summary = []
        for s in range(RADIO_SUBCHANNELS[radio]):
            g = RADIO_FIRST_BIT[radio] + s
            first = RADIO_FIRST_WORD[radio] + WORDS_PER_SUBCHANNEL * s
            words = range(first, first + WORDS_PER_SUBCHANNEL)
            energy = sum(job.results[w].trace for w in words)
            dominant = sum(1 for w in words if job.results[w].dominant)
            is_busy = (energy > config.energy_thr
                       or (config.ndom != 0 and dominant >= config.ndom))
            old = self.old[g] > 0
            if not old and energy < config.energy_thr:
                self.obss[g] = 0
                self.sr[g] = 0
            if not old:
                self.low[g] = int(energy < config.obss_pd_thr)
            reuse_bit = 0 if old else self.obss[g] & self.sr[g] & self.low[g]
            busy |= int(is_busy) << s
            obss |= self.obss[g] << s
            reuse |= reuse_bit << s
            summary.append(dict(subchannel=s, energy=energy,
                                dominant=dominant, busy=int(is_busy),
                                old=int(old)))
        self._count_down(radio)
        self.stats["windows%d" % radio] += 1
        self.window_results.append(dict(radio=radio, window=job.window,
                                        subchannels=summary))
        value = window_record(radio, busy, obss, reuse, 0)
        self.waiting[radio].append(Record(KIND_WINDOW, value, radio=radio,
                                          window=job.window))
        self._drain()
        return value

    def sync(self):
        return [self.report() for _ in range(len(self.reports))]

    # ------------------------------------------------------------------
    # U-SIG
    # ------------------------------------------------------------------

    def usig(self, radio, chan, bw, color, punct=0, sr=0):
        """Decide one U-SIG, return (mask, class)."""
        config = self.applied
        usig_class = color_class(color, config.own_color, config.srg_bitmap)
        mask = subchannel_mask(radio, chan, bw, punct)
        count = self.windows_open(radio)
        for g in range(24):
            if not mask >> g & 1:
                continue
            if usig_class == CLASS_OWN:
                self.obss[g], self.sr[g], self.old[g] = 0, 0, 0
            else:
                self.obss[g] = 1
                self.sr[g] = 1 if usig_class == CLASS_SRG else int(sr != 15)
                self.old[g] = count
            if not self.stale_low:
                self.low[g] = 0
        self.last_class = usig_class
        self.stats["usig"] += 1
        if usig_class != CLASS_OWN:
            self.stats["usig_obss"] += 1
        self.usig_count += 1
        if self.port is None:
            self._load_usig()
            self._drain()
        else:
            self.owed = True
        return mask, usig_class

    # ------------------------------------------------------------------
    # Flag port
    # ------------------------------------------------------------------

    def flag_obss(self):
        return sum(self.obss[g] << g for g in range(24))

    def flag_reuse(self):
        return sum((self.obss[g] & self.sr[g] & self.low[g]
                    & int(self.old[g] == 0)) << g for g in range(24))

    def set_ready(self, level):
        self.ready = bool(level)
        self._drain()

    def _load(self, record):
        record.value |= (self.sequence & 0xFF) << 54
        self.sequence += 1
        self.port = record

    def _load_usig(self):
        value = usig_record(self.flag_obss(), self.flag_reuse(),
                            self.last_class, 0)
        self._load(Record(KIND_USIG, value, usig=self.usig_count - 1))

    def _drain(self):
        # Records are timeless here, so a high flag_ready transfers at once.
        while True:
            if self.port is not None:
                if not self.ready:
                    return
                self.records.append(self.port)
                self.stats["records"] += 1
                self.port = None
            if self.owed:
                self.owed = False
                self._load_usig()
            elif self.waiting[0]:
                self._load(self.waiting[0].popleft())
            elif self.waiting[1]:
                self._load(self.waiting[1].popleft())
            else:
                return
