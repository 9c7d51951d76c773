# ----------------------------------------------------------------
# srm_model.py  Burgee-SRM pointer, radio frame and CRC model
# ----------------------------------------------------------------

OFFSETS = 783
VC3_BYTES = 765
SYNC_WORD = 0xF628
MAX_POINTER = 782
RADIO_POINTER_MAX = 765
POINTER_NONE = 1023

N_NORMAL = 0b0110
N_ENABLED = 0b1001
SS_BITS = 0b10
I_MASK = 0x2AA
D_MASK = 0x155

NORM = 0
AIS = 1
LOP = 2
STATE_NAMES = {NORM: "NORM", AIS: "AIS", LOP: "LOP"}

STORE_CENTRE = 256
JUSTIFY_MARGIN = 16
SLIP_LOW = 32
SLIP_HIGH = 480
ADJUST_SPACING = 4

# add event counter codes
EV_B3 = 0
EV_INC = 1
EV_DEC = 2
EV_NDF = 3
EV_NEW = 4
EV_AIS = 5
EV_LOP = 6
EV_INVALID = 7

# drop event counter codes
EV_TAKEN_NDF = 0
EV_TAKEN_THREE = 1
EV_POINTER_NONE = 6
EV_MISMATCH = 7


def popcount(value):
    return bin(value).count("1")


def code_matches(nibble, code):
    return 4 - popcount((nibble ^ code) & 0xF)


# ================================================================
# CRC-16/CCITT
# ================================================================

def crc16(data, crc=0xFFFF):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ 0x1021) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc


def header_crc(word1, word2):
    return crc16(bytes([word1 >> 8, word1 & 0xFF, word2 >> 8, word2 & 0xFF]))


def header_words(profile, slot_map, next_profile, next_slot_map):
    word1 = ((profile & 7) << 12) | (slot_map & 0xFFF)
    word2 = ((next_profile & 7) << 12) | (next_slot_map & 0xFFF)
    return [SYNC_WORD, word1, word2, header_crc(word1, word2)]


# ================================================================
# Pointer interpreter
# ================================================================

def pointer_word(value, n_code=N_NORMAL, ss=SS_BITS):
    return ((n_code & 0xF) << 12) | ((ss & 3) << 10) | (value & 0x3FF)


def classify(word, accepted, state):
    if word == 0xFFFF:
        return "AIS"
    n_code = word >> 12
    value = word & 0x3FF
    normal = code_matches(n_code, N_NORMAL) >= 3
    enabled = code_matches(n_code, N_ENABLED) >= 3
    in_range = value <= MAX_POINTER
    if enabled and in_range:
        return "NDF"
    if normal and value == accepted:
        return "NORM"
    if normal and state == NORM:
        inverted = value ^ accepted
        i_inverted = popcount(inverted & I_MASK)
        d_inverted = popcount(inverted & D_MASK)
        if i_inverted >= 3 and d_inverted <= 2:
            return "INC"
        if d_inverted >= 3 and i_inverted <= 2:
            return "DEC"
    if normal and in_range:
        return "NEW"
    return "INVALID"


class PointerInterpreter:
    """One container of the add-side interpreter, one pointer word a frame."""

    def __init__(self):
        self.state = LOP
        self.accepted = 0
        self.ais_run = 0
        self.invalid_run = 0
        self.new_run = 0
        self.new_value = 0

    def _clear_runs(self):
        self.ais_run = 0
        self.invalid_run = 0
        self.new_run = 0

    def step(self, word):
        """Returns (class, events, change); change is inc, dec, ndf, new, enter or None."""
        kind = classify(word, self.accepted, self.state)
        value = word & 0x3FF
        events = []
        change = None
        if kind == "INVALID":
            events.append(EV_INVALID)

        # runs
        self.ais_run = self.ais_run + 1 if kind == "AIS" else 0
        if self.state == NORM:
            continues_new = kind == "NEW"
        else:
            continues_new = kind in ("NORM", "NEW")
        if continues_new:
            if self.new_run > 0 and value == self.new_value:
                self.new_run += 1
            else:
                self.new_run = 1
            self.new_value = value
        else:
            self.new_run = 0
        if self.state == NORM:
            continues_invalid = kind in ("INVALID", "NEW")
        elif self.state == AIS:
            continues_invalid = kind == "INVALID"
        else:
            continues_invalid = False
        self.invalid_run = self.invalid_run + 1 if continues_invalid else 0

        # transitions
        if self.state == NORM:
            if kind == "INC":
                self.accepted = (self.accepted + 1) % OFFSETS
                events.append(EV_INC)
                change = "inc"
            elif kind == "DEC":
                self.accepted = (self.accepted - 1) % OFFSETS
                events.append(EV_DEC)
                change = "dec"
            elif kind == "NDF":
                self.accepted = value
                events.append(EV_NDF)
                change = "ndf"
            elif kind == "NEW" and self.new_run >= 3:
                self.accepted = value
                events.append(EV_NEW)
                change = "new"
                self._clear_runs()
            elif self.invalid_run >= 8:
                self.state = LOP
                events.append(EV_LOP)
                self._clear_runs()
            elif self.ais_run >= 3:
                self.state = AIS
                events.append(EV_AIS)
                self._clear_runs()
        elif self.state == AIS:
            if kind == "NDF":
                self.state = NORM
                self.accepted = value
                events.append(EV_NDF)
                change = "enter"
                self._clear_runs()
            elif self.new_run >= 3:
                self.state = NORM
                self.accepted = value
                change = "enter"
                self._clear_runs()
            elif self.invalid_run >= 8:
                self.state = LOP
                events.append(EV_LOP)
                self._clear_runs()
        else:
            if self.new_run >= 3:
                self.state = NORM
                self.accepted = value
                change = "enter"
                self._clear_runs()
            elif self.ais_run >= 3:
                self.state = AIS
                events.append(EV_AIS)
                self._clear_runs()
        return kind, events, change


def sequence_position(offset, accepted):
    """Position q of a pointer offset in the VC-3 sequence that starts at J1."""
    return (offset - accepted) % OFFSETS


def is_fixed_stuff(position):
    return position % 87 in (29, 58)


# ================================================================
# Radio frame
# ================================================================

def content_words(slots):
    return (8 + 769 * slots + 1) // 2


def carries_content(index, content, frame_length):
    """Frame word 4 + index carries a content word."""
    spread = content - 4
    span = frame_length - 4
    return (index + 1) * spread // span > index * spread // span


def content_positions(content, frame_length):
    positions = list(range(4))
    for index in range(frame_length - 4):
        if carries_content(index, content, frame_length):
            positions.append(4 + index)
    return positions


def carried_set(slots, enable, priority, built=12):
    """The n(p) enabled containers of highest priority, ties to the lower number."""
    candidates = [n for n in range(built) if enable[n]]
    candidates.sort(key=lambda n: (-priority[n], n))
    chosen = candidates[:slots]
    slot_map = 0
    for n in chosen:
        slot_map |= 1 << n
    return slot_map


def profile_slot_map(frame_length, slots, enable, priority, built=12):
    if content_words(slots) > frame_length:
        return 0
    return carried_set(slots, enable, priority, built)


def justification_code(kind):
    return {None: 0, "positive": 1, "negative": 2}[kind]


def encode_overhead(pointer, new_data, justification, opportunity):
    code = justification_code(justification)
    oh0 = ((N_ENABLED if new_data else N_NORMAL) << 4) | ((pointer >> 8) & 3)
    oh1 = pointer & 0xFF
    oh2 = (code << 4) | (code << 2) | code
    oh3 = opportunity if justification == "negative" else 0
    return [oh0, oh1, oh2, oh3]


def vote_justification(oh2):
    copies = [(oh2 >> 4) & 3, (oh2 >> 2) & 3, oh2 & 3]
    voted = 0
    for bit in (0, 1):
        ones = sum((copy >> bit) & 1 for copy in copies)
        if ones >= 2:
            voted |= 1 << bit
    return {0: None, 1: "positive", 2: "negative", 3: None}[voted]


def decode_overhead(overhead):
    oh0, oh1, oh2, oh3 = overhead
    return {
        "new_data": code_matches(oh0 >> 4, N_ENABLED) >= 3,
        "pointer": ((oh0 & 3) << 8) | oh1,
        "justification": vote_justification(oh2),
        "opportunity": oh3,
    }


def data_byte_count(justification):
    return VC3_BYTES + (justification == "negative") - (justification == "positive")


def predict_pointer(pointer, data_bytes):
    """The pointer that the next frame should carry, after a frame with no
    J1, one J1, or two (pointer 0 with 766 data bytes)."""
    if pointer >= data_bytes:
        return pointer - data_bytes
    if pointer + VC3_BYTES >= data_bytes:
        return pointer + VC3_BYTES - data_bytes
    return pointer + 2 * VC3_BYTES - data_bytes


def build_frame(frame_length, profile, slot_map, next_profile, next_slot_map, slots):
    """slots: {container: (overhead bytes, 765 payload positions)} for every bit of slot_map."""
    carried = [n for n in range(12) if slot_map >> n & 1]
    content = content_words(len(carried))
    data = []
    for word in header_words(profile, slot_map, next_profile, next_slot_map):
        data += [word >> 8, word & 0xFF]
    for n in carried:
        data += slots[n][0]
    for position in range(VC3_BYTES):
        for n in carried:
            data.append(slots[n][1][position])
    if len(data) % 2:
        data.append(0)
    assert len(data) == 2 * content
    frame = [0] * frame_length
    for index, position in enumerate(content_positions(content, frame_length)):
        frame[position] = (data[2 * index] << 8) | data[2 * index + 1]
    return frame


def parse_header(words):
    word1, word2 = words[1], words[2]
    return {
        "sync": words[0] == SYNC_WORD,
        "crc": words[3] == header_crc(word1, word2),
        "profile": (word1 >> 12) & 7,
        "slot_map": word1 & 0xFFF,
        "next_profile": (word2 >> 12) & 7,
        "next_slot_map": word2 & 0xFFF,
        "zero_bits": not (word1 & 0x8000 or word2 & 0x8000),
    }


def parse_frame(frame):
    """Inverse of build_frame for a frame of the right length."""
    header = parse_header(frame[:4])
    carried = [n for n in range(12) if header["slot_map"] >> n & 1]
    content = content_words(len(carried))
    positions = content_positions(content, len(frame))
    idle_ok = all(frame[i] == 0 for i in range(len(frame)) if i not in set(positions))
    data = []
    for position in positions:
        data += [frame[position] >> 8, frame[position] & 0xFF]
    slots = {}
    base = 8 + 4 * len(carried)
    for index, n in enumerate(carried):
        overhead = data[8 + 4 * index:12 + 4 * index]
        payload = [data[base + position * len(carried) + index] for position in range(VC3_BYTES)]
        slots[n] = (overhead, payload)
    return header, slots, idle_ok


# ================================================================
# Demapper slot pointer
# ================================================================

class SlotPointer:
    """Received pointer handling of one carried container, one frame a step."""

    def __init__(self):
        self.expected = None
        self.run = []
        self.none = False

    def step(self, new_data, pointer, data_bytes):
        """Returns (pointer used, events, restart)."""
        events = []
        restart = False
        used = self.expected
        if pointer == POINTER_NONE:
            if not self.none:
                events.append(EV_POINTER_NONE)
            self.none = True
            self.expected = None
            self.run = []
            return None, events, False
        left_none = self.none
        self.none = False
        if new_data and pointer <= RADIO_POINTER_MAX:
            restart = pointer != self.expected or left_none
            self.expected = pointer
            self.run = []
            events.append(EV_TAKEN_NDF)
            used = pointer
        elif pointer == self.expected:
            self.run = []
        else:
            if self.expected is not None:
                events.append(EV_MISMATCH)
            if self.run and predict_pointer(*self.run[-1]) == pointer:
                self.run.append((pointer, data_bytes))
            else:
                self.run = [(pointer, data_bytes)]
            if len(self.run) >= 3:
                if self.expected is not None:
                    events.remove(EV_MISMATCH)
                events.append(EV_TAKEN_THREE)
                restart = True
                self.expected = pointer
                self.run = []
                used = pointer
        if used is not None:
            self.expected = predict_pointer(used, data_bytes)
        return used, events, restart


# ================================================================
# Pointer generator
# ================================================================

class DropJustifier:
    """Justification decision of one drop container from the latched fill."""

    def __init__(self):
        self.since_adjust = ADJUST_SPACING

    def decide(self, latched_fill):
        if latched_fill < SLIP_LOW or latched_fill > SLIP_HIGH:
            self.since_adjust = ADJUST_SPACING
            return "restart"
        self.since_adjust += 1
        if self.since_adjust < ADJUST_SPACING:
            return None
        if latched_fill > STORE_CENTRE + JUSTIFY_MARGIN:
            self.since_adjust = 0
            return "decrement"
        if latched_fill < STORE_CENTRE - JUSTIFY_MARGIN:
            self.since_adjust = 0
            return "increment"
        return None


def drop_pointer_bytes(value, new_data=False, adjust=None):
    """H1 and H2 of an outgoing AU-3 pointer."""
    word = pointer_word(value, N_ENABLED if new_data else N_NORMAL)
    if adjust == "increment":
        word ^= I_MASK
    elif adjust == "decrement":
        word ^= D_MASK
    return word >> 8, word & 0xFF


# ================================================================
# Store ring and modem pauses
# ================================================================

STORE_PLACES = 512
COUNT_MODULO = 1024
FRAME_US = 125.0
FRAME_WORDS = 6250
LEAD_WORDS = 15  # second slot of a two-slot frame

# Frame words that the transmit FIFO and its registers hold between the
# mapper and the modem while the mapper runs ahead
PIPELINE_WORDS = 18


def slot_leads(slots, frame_length=FRAME_WORDS):
    """Lead of each slot overhead, in slot order: words of the previous
    frame left to take when the mapper reads the slot's store, or the
    negative of the words of the slot's own frame taken by then.

    The mapper reads the store of slot k once it has formed content word
    2k + 3, and the frame words up to the one that carries content word
    2k + 1 then fill the pipeline to the modem."""
    content = content_words(slots)
    if content > frame_length:
        return ()
    positions = content_positions(content, frame_length)
    return tuple(PIPELINE_WORDS - positions[2 * k + 1] for k in range(slots))


class StoreRing:
    """One container's store: 512 byte places, 10-bit write and read counts."""

    def __init__(self):
        self.places = [None] * STORE_PLACES
        self.written = 0
        self.taken = 0

    def fill(self):
        return (self.written - self.taken) % COUNT_MODULO

    def write(self, value):
        self.places[self.written % STORE_PLACES] = value
        self.written = (self.written + 1) % COUNT_MODULO

    def read(self):
        """The byte last written to the place read, or None when empty."""
        if self.fill() == 0:
            return None
        value = self.places[self.taken % STORE_PLACES]
        self.taken = (self.taken + 1) % COUNT_MODULO
        return value

    def centre(self):
        self.taken = (self.written - STORE_CENTRE) % COUNT_MODULO


def pause_bytes(pause_us):
    """Bytes that one container's side writes or reads during a pause."""
    return int(pause_us * VC3_BYTES / FRAME_US)


def pause_word_bytes(words):
    """Bytes written during a pause of the given number of modem words."""
    return words * VC3_BYTES // FRAME_WORDS


def transmit_pause(fill, pause_us):
    """Fill after a transmit pause and what the slot does at its next overhead.

    The fill is counted without the 10-bit limit. The decision is None,
    "negative" or "restart"; overrun is set when a byte was written onto a
    place still unread, and the rest of the paused frame then carries the
    bytes last written to the places read."""
    after = fill + pause_bytes(pause_us)
    if after > SLIP_HIGH:
        return after, "restart", after > STORE_PLACES
    if after > STORE_CENTRE + JUSTIFY_MARGIN:
        return after, "negative", False
    return after, None, False


def transmit_pause_frames(start, words, frame_length=FRAME_WORDS, fill=STORE_CENTRE,
                          restarting=False, lead=LEAD_WORDS):
    """Slips that a running slot counts for a pause of words that begins
    after start words of a frame, and the frame after the paused one in
    which the slot first carries pointer 1023 (None for no restart).

    The slot overheads of the next frame are formed once fewer than lead
    words of the frame are left to take, so a pause that begins inside the
    lead restarts the slot one frame later."""
    if restarting or fill + pause_word_bytes(words) <= SLIP_HIGH:
        return 0, None
    if frame_length - start <= lead:
        return 1, 2
    return 1, 1


def transmit_pause_restarts(start, words, slots, frame_length=FRAME_WORDS, fill=STORE_CENTRE):
    """Slips that each running slot counts for a pause of words that begins
    after start words of a frame, and for each slot of the frame in order
    the frame after the paused one in which it first carries pointer 1023.

    A slot whose overheads of the next frame are formed before the pause
    restarts a frame later, and one whose overheads of this frame are not
    yet formed restarts in this frame."""
    slips, frame = transmit_pause_frames(start, words, frame_length, fill, lead=-FRAME_WORDS)
    if frame is None:
        return slips, [None] * slots
    restarts = []
    for lead in slot_leads(slots, frame_length):
        if frame_length - start <= lead:
            restarts.append(2)
        elif start < -lead:
            restarts.append(0)
        else:
            restarts.append(1)
    return slips, restarts


def receive_pause(fill, pause_us):
    """Receive store slips counted during a pause, the fill left after it and
    the generator's decision at the next latched fill."""
    demand = pause_bytes(pause_us)
    missed = max(0, demand - fill)
    left = max(0, fill - demand)
    decision = DropJustifier().decide(left)
    slips = missed + (1 if decision == "restart" else 0)
    return slips, left, decision


def receive_stop(fill, stop_us, after_new_data=False, restarting=False):
    """Receive store whose reads stop while the demapper goes on writing
    (TEL_RESET held or add_clk stopped). Returns the slips counted, the
    generator's decision at its next pointer frame and the overrun mark."""
    held = fill + pause_bytes(stop_us)
    overrun = held > STORE_PLACES
    if restarting:
        return 0, None, overrun
    if overrun:
        return 1, "restart", True
    if after_new_data:
        return 0, None, False
    decision = DropJustifier().decide(held)
    return (1 if decision == "restart" else 0), decision, False


# ================================================================
# Event counters
# ================================================================

COUNTER_MAX = 0xFFFFFFFF
QUEUE_ENTRIES = 32
PENDING_MAX = 15
EV_RECEIVE_SLIP = 11
CORE_MHZ = 120.0
DROP_BUS_MHZ = 77.76
COUNT_LATENCY_US = 2.0


class EventCounters:
    """One direction's counters, cycle by cycle in core cycles.

    Updates and reads take effect in the order in which they start, which
    is what the pipeline's bypass gives. An update may start in a cycle
    when none started one or three cycles before. Slips of slip_code from
    port 1 gather in a pending count per container; every other event
    waits in the queue."""

    def __init__(self, containers=12, slip_code=EV_RECEIVE_SLIP, gather=True,
                 queue_entries=QUEUE_ENTRIES):
        self.containers = containers
        self.slip_code = slip_code
        self.gather = gather
        self.queue_entries = queue_entries
        self.counts = [0] * 256
        self.reset()

    def reset(self):
        """rst_n: queue, pending counts and pipeline cleared, SRAM kept."""
        self.pending = [0] * self.containers
        self.pending_since = [[] for _ in range(self.containers)]
        self.queue = []
        self.read_request = None
        self.scan = 0
        self.queue_turn = True
        self.started = [False, False, False]
        self.lost = 0
        self.overflow = False
        self.results = []
        self.cycle = 0
        self.max_pending = 0
        self.max_queue = 0
        self.max_latency = 0

    def soft_reset(self):
        """TEL_RESET, MDM_RESET or DP_RESET: the counters are not reset."""

    def _add(self, address, amount):
        self.counts[address] = min(COUNTER_MAX, self.counts[address] + amount)

    def _take(self, port, address):
        container, code = address >> 4, address & 0xF
        if self.gather and port == 1 and code == self.slip_code and container < self.containers:
            if self.pending[container] == PENDING_MAX:
                self.lost += 1
                self.overflow = True
                return
            self.pending[container] += 1
            self.pending_since[container].append(self.cycle)
            self.max_pending = max(self.max_pending, self.pending[container])
            return
        if len(self.queue) == self.queue_entries:
            self.lost += 1
            self.overflow = True
            return
        self.queue.append((address, self.cycle))
        self.max_queue = max(self.max_queue, len(self.queue))

    def step(self, events=(), read=None):
        """One core cycle. events holds (port, address) pairs, at most one a
        port; read is (address, clear) for a register read request."""
        free = not self.started[0] and not self.started[2]
        want_flush = self.gather and self.pending[self.scan] > 0
        start = None
        if free and self.read_request is not None:
            start = "read"
        elif free and self.queue and (self.queue_turn or not want_flush):
            start = "event"
        elif free and want_flush:
            start = "flush"

        if start == "read":
            address, clear = self.read_request
            self.results.append(self.counts[address])
            if clear:
                self.counts[address] = 0
            self.read_request = None
        elif start == "event":
            address, since = self.queue.pop(0)
            self._add(address, 1)
            self.max_latency = max(self.max_latency, self.cycle - since)
            self.queue_turn = False
        elif start == "flush":
            container = self.scan
            self._add((container << 4) | self.slip_code, self.pending[container])
            self.max_latency = max(self.max_latency, self.cycle - self.pending_since[container][0])
            self.pending[container] = 0
            self.pending_since[container] = []
            self.queue_turn = True
        if self.gather and (not want_flush or start == "flush"):
            self.scan = (self.scan + 1) % self.containers

        for port, address in events:
            self._take(port, address)
        if read is not None:
            self.read_request = read
        self.started = [start is not None] + self.started[:2]
        self.cycle += 1

    def drain(self, cycles=1000):
        for _ in range(cycles):
            self.step()

    def waiting(self):
        return len(self.queue) + sum(self.pending)


def receive_pause_slips(pause_us, containers=12, bus_mhz=DROP_BUS_MHZ, gather=True,
                        queue_entries=QUEUE_ENTRIES, bursts=()):
    """Counters under a receive pause that empties every container's store:
    each drop bus byte of a carried container is a slip, at bus_mhz, byte
    k of the bus belonging to container k mod 12. bursts lists (cycle,
    port, address) events of other sources. Returns the counters and the
    slips given to each container."""
    counters = EventCounters(containers, gather=gather, queue_entries=queue_entries)
    given = [0] * containers
    extra = {}
    for cycle, port, address in bursts:
        extra.setdefault(cycle, []).append((port, address))
    cycles = int(pause_us * CORE_MHZ)
    phase = 0.0
    position = 0
    for cycle in range(cycles):
        events = list(extra.get(cycle, []))
        phase += bus_mhz / CORE_MHZ
        if phase >= 1.0:
            phase -= 1.0
            container = position % 12
            position += 1
            if container < containers and all(port != 1 for port, _ in events):
                given[container] += 1
                events.append((1, (container << 4) | EV_RECEIVE_SLIP))
        counters.step(events)
    counters.drain()
    return counters, given
