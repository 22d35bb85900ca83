# Bit-exact model of dpd_path

LATENCY = 40
BANDS = ("A", "B", "C")


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -high - 1
    return min(max(value, low), high)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def split(word):
    return signed(word, 16), signed(word >> 16, 16)


def pack(real, imag):
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


def envelope(word):
    real, imag = split(word)
    return min((real * real + imag * imag) >> 15, 65535)


def decoded(address, depth):
    band = address >> 3
    index = address & 7
    if band == 3:
        return False
    return depth == 2 or index not in (3, 4, 5)


def needed_indices(depth):
    return (0, 1, 2, 6, 7) if depth == 1 else tuple(range(8))


# Slot arithmetic

def gain(coefficients, tap, own_envelope, other_envelopes):
    """Complex G_m of one band as (real, imag), from its eight coefficient words."""
    parts = []
    for part in (0, 1):
        c1 = split(coefficients[3 * tap])[part]
        c3 = split(coefficients[3 * tap + 1])[part]
        c5 = split(coefficients[3 * tap + 2])[part]
        inner = c3 + rnd(c5 * own_envelope, 15)
        outer = rnd(inner * own_envelope, 15)
        total = c1 + outer
        if tap == 0:
            for index, other in zip((6, 7), other_envelopes):
                total += rnd(split(coefficients[index])[part] * other, 15)
        parts.append(sat(total, 18))
    return parts


def band_output(coefficients, depth, taps, tap_envelopes, other_envelopes):
    """Output word and clamp flag of one slot; taps[m] is x(n-m) as a word."""
    acc_real = 0
    acc_imag = 0
    for tap in range(depth):
        x_real, x_imag = split(taps[tap])
        g_real, g_imag = gain(coefficients, tap, tap_envelopes[tap], other_envelopes)
        acc_real += x_real * g_real - x_imag * g_imag
        acc_imag += x_real * g_imag + x_imag * g_real
    y_real = rnd(acc_real, 13)
    y_imag = rnd(acc_imag, 13)
    clamped = sat(y_real, 16) != y_real or sat(y_imag, 16) != y_imag
    return pack(sat(y_real, 16), sat(y_imag, 16)), clamped


def b_to_a(previous, following, even):
    return previous if even else (previous + following + 1) >> 1


def a_to_b(before, centre, after):
    return (before + 2 * centre + after + 2) >> 2


def predistort(streams, coefficients, depth):
    """Outputs of full-rate slot streams as (valid, word, clamped) per slot.

    streams[b] holds (valid, word) per slot, band A twice as many as B and C,
    and coefficients[b] the eight words of band b. Slots outside the streams
    count as zero.
    """
    x = [[word if valid else 0 for valid, word in stream] for stream in streams]
    e = [[envelope(word) for word in band] for band in x]

    def at(values, index):
        return values[index] if 0 <= index < len(values) else 0

    results = [[], [], []]
    for band in range(3):
        for slot in range(len(x[band])):
            if not streams[band][slot][0]:
                results[band].append((0, 0, False))
                continue
            step = 1
            if band == 0:
                half = slot >> 1
                even = slot % 2 == 0
                others = [b_to_a(at(e[o], half), at(e[o], half + 1), even) for o in (1, 2)]
            else:
                others = [a_to_b(at(e[0], 2 * slot - 1), at(e[0], 2 * slot), at(e[0], 2 * slot + 1))]
                others.append(at(e[3 - band], slot))
            taps = [at(x[band], slot - m * step) for m in range(depth)]
            tap_envelopes = [at(e[band], slot - m * step) for m in range(depth)]
            word, clamped = band_output(coefficients[band], depth, taps, tap_envelopes, others)
            results[band].append((1, word, clamped))
    return results


# Cycle-level model

class Cycle:
    """Inputs sampled at one clk_f edge."""

    __slots__ = ("rst_n", "sync", "out_enable", "coef_wen", "coef_addr", "coef_wdata",
                 "coef_commit", "valid", "data", "scan_in")

    def __init__(self):
        self.rst_n = 0
        self.sync = 0
        self.out_enable = 0
        self.coef_wen = 0
        self.coef_addr = 0
        self.coef_wdata = 0
        self.coef_commit = 0
        self.valid = [0, 0, 0]
        self.data = [0, 0, 0]
        self.scan_in = 0


class BandExpect:
    """Expected output of one band after one clk_f edge."""

    __slots__ = ("valid", "data", "sat", "check_valid", "check_data", "check_sat")

    def __init__(self):
        self.valid = 0
        self.data = 0
        self.sat = 0
        self.check_valid = 0
        self.check_data = 0
        self.check_sat = 0


class Expect:
    __slots__ = ("bands", "tready", "check_tready", "slip", "check_slip",
                 "edge_h", "edge_q", "known", "window")

    def __init__(self):
        self.bands = [BandExpect(), BandExpect(), BandExpect()]
        self.tready = 0
        self.check_tready = 0
        self.slip = 0
        self.check_slip = 0
        self.edge_h = 0
        self.edge_q = 0
        self.known = 0
        self.window = 0


class Divider:
    """clk_h and clk_q edges from the sync samples, by the sync rule of the partition."""

    def __init__(self, syncs):
        count = len(syncs)
        self.known = [False] * count
        self.edge_h = [False] * count
        self.edge_q = [False] * count
        self.slip = [0] * count
        self.slip_known = [False] * count
        self.first_sync = None
        self.changes = []
        residue = None
        pending = {}
        last_sync = None
        for edge in range(count):
            if edge in pending:
                residue = pending.pop(edge)
            if residue is not None:
                self.known[edge] = True
                self.edge_q[edge] = edge % 4 == residue
                self.edge_h[edge] = edge % 2 == residue % 2
            if self.first_sync is not None and edge >= self.first_sync + 2:
                self.slip_known[edge] = True
            if not syncs[edge]:
                continue
            if last_sync is not None and edge - last_sync < 8:
                raise ValueError("sync pulses closer than 8 clk_f cycles at edge %d" % edge)
            last_sync = edge
            new_residue = (edge + 1) % 4
            if self.first_sync is None:
                self.first_sync = edge
            elif residue != new_residue:
                if edge + 1 < count:
                    self.slip[edge + 1] = 1
                self.changes.append(edge + 2)
            pending[edge + 2] = new_residue

    def band_edge(self, band, edge):
        if edge < 0 or edge >= len(self.known) or not self.known[edge]:
            return False
        return self.edge_h[edge] if band == 0 else self.edge_q[edge]


class PathModel:
    def __init__(self, cycles, depth):
        if depth not in (1, 2):
            raise ValueError("MEMORY_DEPTH must be 1 or 2")
        self.cycles = cycles
        self.depth = depth
        self.count = len(cycles)
        self.clock = Divider([cycle.sync for cycle in cycles])
        self.commits = []
        self.releases = []
        self.entries = []
        self.window = (0, 0)
        self._control()

    def _control(self):
        clock = self.clock
        self.reset_after = [0] * self.count
        self.enable_after = [0] * self.count
        state = 0
        enable = 0
        shadow = [[None] * 8 for _ in range(3)]
        last_commit = None
        for edge in range(self.count):
            cycle = self.cycles[edge]
            if not clock.known[edge] and cycle.rst_n:
                raise ValueError("rst_n must stay low until the first sync has set the phase")
            if clock.edge_q[edge]:
                if (cycle.coef_commit or cycle.coef_wen) and not state:
                    raise ValueError("coefficient access in reset at edge %d" % edge)
                if cycle.rst_n and not state:
                    self.releases.append(edge)
                if state and not cycle.rst_n:
                    if last_commit is not None and edge - last_commit <= LATENCY + 4:
                        raise ValueError("reset at edge %d while a commit is in flight" % edge)
                    self.entries.append(edge)
                state = cycle.rst_n
                enable = cycle.out_enable
                if cycle.coef_commit:
                    if cycle.coef_wen:
                        raise ValueError("coef_wen with coef_commit at edge %d" % edge)
                    self.commits.append((edge, [list(band) for band in shadow]))
                    last_commit = edge
                if cycle.coef_wen:
                    if last_commit is not None and edge - last_commit <= 32:
                        raise ValueError("coef_wen within 8 clk_q cycles of a commit at edge %d" % edge)
                    if decoded(cycle.coef_addr, self.depth):
                        shadow[cycle.coef_addr >> 3][cycle.coef_addr & 7] = cycle.coef_wdata
            self.reset_after[edge] = state
            self.enable_after[edge] = enable

    # Slot values

    def ready_before(self, edge):
        return self.reset_after[edge - 1] if edge > 0 else 0

    def accepted(self, band, edge):
        if not self.clock.band_edge(band, edge):
            return False
        return bool(self.cycles[edge].valid[band] and self.ready_before(edge))

    def last_release(self, edge):
        found = -1
        for release in self.releases:
            if release <= edge:
                found = release
        return found

    def word(self, band, edge, floor):
        if edge <= floor or not self.accepted(band, edge):
            return 0
        return self.cycles[edge].data[band]

    def env(self, band, edge, floor):
        return envelope(self.word(band, edge, floor))

    def coefficient_set(self, band, edge):
        """Set used by a sample accepted at edge: a commit sampled at T reaches samples from T + 4."""
        chosen = None
        for commit_edge, snapshot in self.commits:
            if commit_edge <= edge - 4:
                chosen = snapshot[band]
        if chosen is None:
            return None
        for index in needed_indices(self.depth):
            if chosen[index] is None:
                return None
        return chosen

    def compute(self, band, edge):
        floor = self.last_release(edge)
        step = 2 if band == 0 else 4
        taps = [self.word(band, edge - m * step, floor) for m in range(self.depth)]
        tap_envelopes = [envelope(word) for word in taps]
        if band == 0:
            even = self.clock.edge_q[edge]
            if even:
                others = [self.env(o, edge, floor) for o in (1, 2)]
            else:
                others = [b_to_a(self.env(o, edge - 2, floor), self.env(o, edge + 2, floor), False)
                          for o in (1, 2)]
        else:
            a_envelope = a_to_b(self.env(0, edge - 2, floor), self.env(0, edge, floor),
                                self.env(0, edge + 2, floor))
            others = [a_envelope, self.env(3 - band, edge, floor)]
        coefficients = self.coefficient_set(band, edge)
        if coefficients is None:
            return None
        return band_output(coefficients, self.depth, taps, tap_envelopes, others)

    def enable_at(self, output_edge):
        """out_enable sampled at the last clk_q edge before an output register load."""
        return self.enable_after[output_edge - 1] if output_edge > 0 else 0

    def slot_result(self, band, output_edge):
        expect = BandExpect()
        edge = output_edge - LATENCY
        for change in self.clock.changes:
            if edge - 4 < change <= output_edge:
                return expect
        expect.check_valid = 1
        for entry in self.entries:
            if edge <= entry <= output_edge:
                return expect
        if edge < 0 or not self.ready_before(edge):
            return expect
        if not self.clock.band_edge(band, edge):
            raise ValueError("band %s output edge %d has no input slot" % (BANDS[band], output_edge))
        expect.check_data = 1
        expect.check_sat = 1
        if not self.cycles[edge].valid[band]:
            return expect
        expect.valid = 1
        result = self.compute(band, edge)
        enable = self.enable_at(output_edge)

        # Judge only a zero word while the active bank is still unknown
        if result is None:
            expect.check_sat = 0
            expect.check_data = 1 - enable
            return expect

        word, clamped = result
        expect.sat = int(clamped)
        expect.data = word if enable else 0
        return expect

    def run(self):
        clock = self.clock
        # Judge nothing before the third clk_q edge after the first sync,
        # because the divided clocks may not run before that sync.
        start = clock.first_sync + 13 if clock.first_sync is not None else self.count
        current = [BandExpect(), BandExpect(), BandExpect()]
        expects = []
        for edge in range(self.count):
            expect = Expect()
            checking = edge >= start
            if checking:
                for band in range(3):
                    if clock.band_edge(band, edge):
                        current[band] = self.slot_result(band, edge)
            expect.bands = list(current)
            expect.known = int(checking and clock.known[edge])
            expect.edge_h = int(clock.edge_h[edge])
            expect.edge_q = int(clock.edge_q[edge])
            if checking:
                expect.check_tready = 1
                expect.tready = self.reset_after[edge]
            expect.check_slip = int(checking and clock.slip_known[edge])
            expect.slip = clock.slip[edge]
            expect.window = int(self.window[0] <= edge < self.window[1])
            expects.append(expect)
        return expects
