# ============================================================================
# acqmem_model.py
# Reference model of triggers, segments and frames
# ============================================================================

NO_CROSSING = 16
RING_LINES = 256


# ---------------------------------------------------------------- frame fields
class FrameFields:
    """Widths and places of the ring-dependent fields of header word 1 and the trailer."""

    def __init__(self, ring_lines=RING_LINES):
        self.pre = (32 * ring_lines - 1).bit_length()
        self.lines = ring_lines.bit_length()
        self.length = (6 * ring_lines + 3).bit_length()
        self.valid = (6 * ring_lines).bit_length()
        self.count = 64 - 4 - self.pre - self.lines - 3 - self.length
        self.decim_lsb = self.length
        self.lines_lsb = self.decim_lsb + 3
        self.pre_lsb = self.lines_lsb + self.lines
        self.count_lsb = self.pre_lsb + self.pre


# ---------------------------------------------------------------- acquisition set
class AcqSet:
    def __init__(self, decim, nseg, pretrig, delay, level, hyst, slope, ring_lines=RING_LINES):
        self.ring_lines = ring_lines
        self.decim = decim
        self.nseg = nseg
        self.pretrig = pretrig
        self.delay = delay
        self.level = level
        self.hyst = hyst
        self.slope = slope

    @property
    def kept(self):
        return 16 >> self.decim

    @property
    def step(self):
        return 1 << self.decim

    @property
    def lines(self):
        return lines_per_segment(self.nseg, self.ring_lines)

    @property
    def post(self):
        return 32 * self.lines - self.pretrig - 31

    def legal(self):
        return set_legal(self.decim, self.nseg, self.pretrig, self.delay, self.ring_lines)


def lines_per_segment(nseg, ring_lines=RING_LINES):
    return ring_lines // nseg if nseg >= 1 else 0


def pretrig_max(nseg, decim, delay, ring_lines=RING_LINES):
    return 32 * lines_per_segment(nseg, ring_lines) - 32 - delay * (16 >> decim)


def set_legal(decim, nseg, pretrig, delay, ring_lines=RING_LINES):
    if decim > 4 or not 1 <= nseg <= 64 or not 5 <= delay <= 31:
        return False
    bound = pretrig_max(nseg, decim, delay, ring_lines)
    return bound >= 0 and pretrig <= bound


# ---------------------------------------------------------------- trigger
def fine_position(a, b, level):
    return min(63, (64 * (level - a)) // (b - a))


def transform(x, acq):
    return 4095 - x if acq.slope else x


def crossings(wave, acq, armed=True, prev=0):
    """First crossing lane and fine position of every lane cycle of wave.

    wave is a list of cycles, each a list of 16 samples. The hysteresis state
    runs from sample to sample and from lane 15 to lane 0 of the next cycle.
    """
    level = transform(acq.level, acq)
    result = []
    for cycle in wave:
        first = NO_CROSSING
        fine = 0
        for lane, x in enumerate(cycle):
            xp = transform(x, acq)
            if armed and xp >= level:
                if first == NO_CROSSING:
                    first = lane
                    fine = fine_position(prev, xp, level)
                armed = False
            elif xp < level - acq.hyst:
                armed = True
            prev = xp
        result.append((first, fine))
    return result


# ---------------------------------------------------------------- segments
def accepted_triggers(acq, cross, pulses, first_arm, last_edge):
    """Frames of one acquisition as the segment manager must produce them.

    cross[c] is (lane, fine) of cycle c, pulses the set of edges at which
    trig_in is high, first_arm the first cycle written into segment 0. The ring
    is taken never to fill. Returns one dictionary per accepted trigger.
    """
    k = acq.kept
    d = acq.step
    seg_samples = 32 * acq.lines
    frames = []
    arm = first_arm
    edges = sorted(e for e in pulses if e >= first_arm and e <= last_edge)
    index = 0
    count = 0
    while True:
        found = None
        while index < len(edges):
            e = edges[index]
            index += 1
            if e < arm:
                continue
            t = e - acq.delay
            if t < arm:
                continue
            lane, fine = cross[t]
            external = lane == NO_CROSSING
            kept_index = 0 if external else lane // d
            position = k * (t - arm) + kept_index
            if position >= acq.pretrig:
                found = (e, t, lane, fine, external, kept_index, position)
                break
        if found is None:
            return frames
        e, t, lane, fine, external, kept_index, position = found
        boundary = 32 * -(-(position + acq.post) // 32)
        count += 1
        frames.append({
            "segment": (count - 1) % acq.nseg,
            "count": count,
            "edge": e,
            "cycle": t,
            "lane": 0 if external else lane,
            "fine": 0 if external else fine,
            "external": external,
            "pre": position - (boundary - seg_samples),
            "first_sample": 16 * arm + d * (boundary - seg_samples),
            "arm": arm,
        })
        arm = arm + boundary // k
        index = 0
        edges = [x for x in edges if x >= arm]


# ---------------------------------------------------------------- frames
def pack_lines(samples):
    """64-bit words of lines of 32 samples, oldest sample in the low bits."""
    words = []
    for base in range(0, len(samples), 32):
        line = 0
        for j, x in enumerate(samples[base:base + 32]):
            line |= (x & 0xFFF) << (12 * j)
        for w in range(6):
            words.append((line >> (64 * w)) & 0xFFFFFFFFFFFFFFFF)
    return words


def frame_words(acq, frame, wave, restart):
    s = acq.lines
    fields = FrameFields(acq.ring_lines)
    tag = (16 * frame["cycle"] + frame["lane"]) % (1 << 40)
    h0 = (0xA << 60) | (frame["segment"] << 54) | (frame["fine"] << 48)
    h0 |= (int(restart) << 47) | (int(frame["external"]) << 45) | tag
    count = frame["count"] % (1 << fields.count)
    h1 = (0xB << 60) | (count << fields.count_lsb) | (frame["pre"] << fields.pre_lsb)
    h1 |= (s << fields.lines_lsb) | (acq.decim << fields.decim_lsb) | (6 * s + 3)
    samples = []
    for j in range(32 * s):
        index = frame["first_sample"] + j * acq.step
        samples.append(wave[index // 16][index % 16])
    trailer = (0xE << 60) | (frame["segment"] << 48) | (6 * s)
    return [h0, h1] + pack_lines(samples) + [trailer]
