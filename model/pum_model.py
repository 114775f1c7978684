from dataclasses import dataclass, replace

TOWERS = 32
TOWER_BITS = 9
SATURATED = 511
LATENCY = 14
DENSITY_BITS = 12
WEIGHT_ENTRIES = 40
WEIGHT_RESET = 0x80
RING_COUNT_RESET = 40
RING_COUNT_MAX = 40
PHI_MASK_RESET = 0
WORD_MASK = 0xFFFFFFFF

ADDRESS_RING_COUNT = 0x000
ADDRESS_EVENT_COUNT = 0x004
ADDRESS_SATURATION_COUNT = 0x008
ADDRESS_FRAME_ERRORS = 0x00C
ADDRESS_PHI_MASK = 0x010
ADDRESS_REVISION = 0x014
ADDRESS_AREA_WEIGHT = 0x100

# REVISION: build, major and minor release of the RTL, metal revision
BUILDS = (1, 2, 3, 4)
RELEASE_MAJOR = 1
RELEASE_MINOR = 6
METAL_REVISION = 0

PHI_BINS_LEGAL = (32, 16)


# ring arithmetic

def mask_towers(towers, phi_mask):
    """Towers of a ring with every column whose PHI_MASK bit is set taken as 0."""
    return tuple(0 if phi_mask >> i & 1 else t for i, t in enumerate(towers))


def median(towers, phi_bins=32):
    if phi_bins == 32:
        ranked = sorted(towers)
        return ranked[15] + ranked[16]
    if phi_bins == 16:
        ranked = sorted(towers[2 * j] + towers[2 * j + 1] for j in range(16))
        return (ranked[7] + ranked[8]) >> 1
    raise ValueError(f"PHI_BINS must be 32 or 16, not {phi_bins}")


def smooth(own, previous, following):
    return previous + 2 * own + following


def pileup(density, weight):
    return (density * weight + 512) >> 10


def subtract(towers, amount):
    return tuple(t if t == SATURATED else max(t - amount, 0) for t in towers)


def ring_output(towers, weight, previous_median, next_median, link, next_link, phi_bins=32, phi_mask=0):
    """Density and subtracted towers of one ring.

    A neighbor median is used only when its link bit is set: link is the
    ring's own link bit and next_link that of the ring in the following cycle.
    The neighbor medians are those of the neighbors' masked towers.
    """
    towers = mask_towers(towers, phi_mask)
    own = median(towers, phi_bins)
    previous = previous_median if link else own
    following = next_median if next_link else own
    density = smooth(own, previous, following)
    return density, subtract(towers, pileup(density, weight))


# bitonic network as the RTL builds it

def bitonic_levels(width):
    """Compare-exchange levels of a bitonic sorter, ascending overall.

    Each level is a list of (low lane, high lane, ascending).
    """
    levels = []
    size = 2
    while size <= width:
        stride = size // 2
        while stride >= 1:
            level = []
            for lane in range(width):
                partner = lane ^ stride
                if partner > lane:
                    level.append((lane, partner, (lane & size) == 0))
            levels.append(level)
            stride //= 2
        size *= 2
    return levels


def compare_exchange(values, level):
    values = list(values)
    for low, high, ascending in level:
        a, b = values[low], values[high]
        if (a > b) == ascending:
            values[low], values[high] = b, a
    return values


def network_median(towers, phi_bins=32):
    """Median through half-sorters, one stride merge and two reductions.

    Gives the same result as median(); it follows the stage structure so that
    the level counts and the rank claim can be checked.
    """
    if phi_bins == 32:
        lanes = list(towers)
    elif phi_bins == 16:
        lanes = [towers[2 * j] + towers[2 * j + 1] for j in range(16)]
    else:
        raise ValueError(f"PHI_BINS must be 32 or 16, not {phi_bins}")
    half = phi_bins // 2

    # half-sorters, the lower half ascending and the upper half descending
    levels = bitonic_levels(phi_bins)
    half_sorter_levels = sum(range(1, half.bit_length()))
    for level in levels[:half_sorter_levels]:
        lanes = compare_exchange(lanes, level)

    # stride merge across the halves
    lanes = compare_exchange(lanes, levels[half_sorter_levels])

    # rank half is the largest of the lower half, rank half + 1 the smallest of the upper
    lower = lanes[:half]
    upper = lanes[half:]
    while len(lower) > 1:
        lower = [max(lower[i], lower[i + len(lower) // 2]) for i in range(len(lower) // 2)]
        upper = [min(upper[i], upper[i + len(upper) // 2]) for i in range(len(upper) // 2)]
    total = lower[0] + upper[0]
    return total if phi_bins == 32 else total >> 1


# register file

def revision(build):
    """REVISION of a build.

    1 is ASAP7 at 1.0 GHz, 2 the ASAP7 1.1 GHz grade, 3 IHP SG13G2 and 4 the
    compact ASAP7 1.0 GHz derivative.
    """
    if build not in BUILDS:
        raise ValueError(f"the build must be one of {BUILDS}, not {build}")
    return build << 24 | RELEASE_MAJOR << 16 | RELEASE_MINOR << 8 | METAL_REVISION


class Registers:
    def __init__(self, build):
        self.revision = revision(build)
        self.reset()

    def reset(self):
        self.ring_count = RING_COUNT_RESET
        self.phi_mask = PHI_MASK_RESET
        self.weights = [WEIGHT_RESET] * WEIGHT_ENTRIES
        self.event_count = 0
        self.saturation_count = 0
        self.frame_errors = 0

    def _weight_entry(self, address):
        offset = address - ADDRESS_AREA_WEIGHT
        if 0 <= offset < 4 * WEIGHT_ENTRIES and offset % 4 == 0:
            return offset // 4
        return None

    def read(self, address):
        """Returns (data, error); an erroring read returns 0."""
        entry = self._weight_entry(address)
        if entry is not None:
            return self.weights[entry], False
        values = {
            ADDRESS_RING_COUNT: self.ring_count,
            ADDRESS_EVENT_COUNT: self.event_count,
            ADDRESS_SATURATION_COUNT: self.saturation_count,
            ADDRESS_FRAME_ERRORS: self.frame_errors,
            ADDRESS_PHI_MASK: self.phi_mask,
            ADDRESS_REVISION: self.revision,
        }
        if address in values:
            return values[address], False
        return 0, True

    def write(self, address, data):
        """Returns error; an erroring write changes nothing."""
        data &= WORD_MASK
        entry = self._weight_entry(address)
        if entry is not None:
            self.weights[entry] = data & 0xFF
            return False
        if address == ADDRESS_RING_COUNT and 1 <= data <= RING_COUNT_MAX:
            self.ring_count = data
            return False
        if address == ADDRESS_PHI_MASK:
            self.phi_mask = data
            return False
        return True


# cycle model of the stream

@dataclass(frozen=True)
class OutputBeat:
    valid: bool = False
    first: bool = False
    last: bool = False
    density: int | None = None
    towers: tuple | None = None


@dataclass(frozen=True)
class Ring:
    towers: tuple
    first: bool
    last: bool
    link: bool = False
    index: int = 0
    median: int = 0
    weight: int = 0
    density: int = 0
    pileup: int = 0


class PumStream:
    """Cycle model at the ports of the tower stream and the registers.

    Each call of step() is one clk edge. The inputs are the values sampled at
    that edge, and reset is the synchronized core reset at that edge. The
    result is what a receiver samples at the same edge, so a beat given to
    step(n) comes out of step(n + LATENCY). read() and write() act between two
    edges: a read returns the values held after the previous edge, and a write
    is used from the next edge on. The input register takes the masked towers
    of a beat with PHI_MASK as it stands at that edge, so a ring that is
    sampled after a PHI_MASK write uses the new mask in every later stage. The
    framer works at edge 1 of a beat and the counters add the beat at edge 2.
    """

    def __init__(self, phi_bins=32, *, build):
        if phi_bins not in PHI_BINS_LEGAL:
            raise ValueError(f"PHI_BINS must be 32 or 16, not {phi_bins}")
        self.phi_bins = phi_bins
        self.registers = Registers(build)
        self._clear()

    def _clear(self):
        self.stages = [None] * LATENCY
        self.output = OutputBeat()
        self.synchronized = False
        self.event_open = False
        self.event_clean = False
        self.previous_accepted = False
        self.previous_last = False
        self.previous_index = 0
        self.counter_steps = (0, 0, 0)
        self.registers.reset()

    def read(self, address):
        return self.registers.read(address)

    def write(self, address, data):
        return self.registers.write(address, data)

    def counters(self):
        registers = self.registers
        return registers.event_count, registers.saturation_count, registers.frame_errors

    def _count(self):
        registers = self.registers
        events, saturated, errors = self.counter_steps
        registers.event_count = (registers.event_count + events) & WORD_MASK
        registers.saturation_count = (registers.saturation_count + saturated) & WORD_MASK
        registers.frame_errors = (registers.frame_errors + errors) & WORD_MASK
        self.counter_steps = (0, 0, 0)

    def _frame(self, ring):
        ring_count = self.registers.ring_count

        # dropped until the first ring after a core reset
        if not self.synchronized and not ring.first:
            self.counter_steps = (0, 0, 1)
            self.previous_accepted = False
            return None

        link = self.previous_accepted and not self.previous_last and not ring.first
        if ring.first:
            index = 0
            error = self.event_open
        else:
            unsaturated = self.previous_index + 1
            index = min(unsaturated, ring_count - 1)
            error = not link or unsaturated >= ring_count

        # counter steps, added at the next edge
        # An event counts at its last ring when no beat of it from its first ring on broke a rule.
        clean = ring.first or (self.event_clean and not error)
        saturated = sum(1 for t in ring.towers if t == SATURATED)
        self.counter_steps = (int(ring.last and clean), saturated, int(error))

        # framer state
        if ring.first:
            self.synchronized = True
            self.event_open = not ring.last
        elif ring.last:
            self.event_open = False
        self.event_clean = clean
        self.previous_accepted = True
        self.previous_last = ring.last
        self.previous_index = index
        return replace(ring, link=link, index=index)

    def step(self, valid=False, first=False, last=False, towers=None, reset=False):
        seen = self.output
        if reset:
            self._clear()
            return seen

        old = self.stages
        new = [None] * LATENCY

        # output register: flags follow valid, data and density hold
        ring = old[12]
        if ring is not None:
            self.output = OutputBeat(True, ring.first, ring.last, ring.density,
                                     subtract(ring.towers, ring.pileup))
        else:
            self.output = OutputBeat(False, False, False, seen.density, seen.towers)

        # broadcast and multiply
        new[12] = old[11]
        if old[10] is not None:
            new[11] = replace(old[10], pileup=pileup(old[10].density, old[10].weight))

        # smoother, with the previous ring leaving and the next ring arriving
        ring = old[9]
        if ring is not None:
            previous = old[10].median if ring.link else ring.median
            following_ring = old[8]
            following_link = following_ring is not None and following_ring.link
            following = following_ring.median if following_link else ring.median
            new[10] = replace(ring, density=smooth(ring.median, previous, following))

        # look-ahead: weight read by ring index
        if old[8] is not None:
            new[9] = replace(old[8], weight=self.registers.weights[old[8].index])

        # median
        if old[7] is not None:
            new[8] = replace(old[7], median=median(old[7].towers, self.phi_bins))

        # network stages
        for stage in range(2, 8):
            new[stage] = old[stage - 1]

        # counters, then the framer
        self._count()
        if old[0] is not None:
            new[1] = self._frame(old[0])
        else:
            self.previous_accepted = False

        # input register
        if valid:
            if towers is None or len(towers) != TOWERS:
                raise ValueError("a valid beat needs 32 towers")
            if any(not 0 <= t <= SATURATED for t in towers):
                raise ValueError("towers are 9-bit values")
            new[0] = Ring(mask_towers(towers, self.registers.phi_mask), bool(first), bool(last))

        self.stages = new
        return seen


# packing of 288-bit words, tower i in bits 9i+8:9i

def pack_towers(towers):
    word = 0
    for i, t in enumerate(towers):
        word |= t << (TOWER_BITS * i)
    return word


def unpack_towers(word):
    return tuple((word >> (TOWER_BITS * i)) & SATURATED for i in range(TOWERS))
