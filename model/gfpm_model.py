# GFP-F reference model

CORE_HEADER_MASK = bytes([0xB6, 0xAB, 0x31, 0xE0])
PAYLOAD_TYPE_DEFAULT = 0x0001
BEAT_BYTES = 32
BACKLOG_WORDS = 4
FIFO_WORDS = 512
EGRESS_WORDS = 4
RX_QUEUE_DEPTH = 256
MAX_FRAME_BYTES = FIFO_WORDS * BEAT_BYTES

# Counter indices
CNT_TX_FRAMES = 0
CNT_TX_IDLES = 1
CNT_TX_ERRORED = 2
CNT_TX_OVERFLOW = 3
CNT_RX_FRAMES = 4
CNT_RX_IDLES = 5
CNT_RX_CORRECTED = 6
CNT_RX_UNCORRECTABLE = 7
CNT_RX_OVERFLOW = 8
CNT_RX_DISCARDS = 9
CNT_RX_SYNC_LOSSES = 10
COUNTERS = 11

HUNT = "HUNT"
PRESYNC = "PRESYNC"
SYNC = "SYNC"


def crc16(value):
    """CRC-16 of two octets, x^16 + x^12 + x^5 + 1, zero start, MSB first."""
    crc = 0
    for i in range(15, -1, -1):
        feedback = ((crc >> 15) & 1) ^ ((value >> i) & 1)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def core_header(pli):
    """Core header as sent on the line, after the XOR with B6AB31E0."""
    chec = crc16(pli)
    raw = bytes([pli >> 8, pli & 0xFF, chec >> 8, chec & 0xFF])
    return bytes(a ^ b for a, b in zip(raw, CORE_HEADER_MASK))


IDLE = core_header(0)


def payload_header(payload_type):
    """Payload header before scrambling: type field, then tHEC."""
    thec = crc16(payload_type)
    return bytes([payload_type >> 8, payload_type & 0xFF, thec >> 8, thec & 0xFF])


# Syndromes of the 32 single-bit header errors, bit 31 = PLI bit 15
SINGLE_BIT_SYNDROME = {}
for _bit in range(32):
    if _bit >= 16:
        SINGLE_BIT_SYNDROME[crc16(1 << (_bit - 16))] = _bit
    else:
        SINGLE_BIT_SYNDROME[1 << _bit] = _bit


def check_header(window):
    """Judge four line bytes as a core header.

    Returns (kind, pli) where kind is "exact", "single" (one bit in error,
    pli corrected) or "bad".
    """
    raw = bytes(a ^ b for a, b in zip(window, CORE_HEADER_MASK))
    pli = (raw[0] << 8) | raw[1]
    chec = (raw[2] << 8) | raw[3]
    syndrome = crc16(pli) ^ chec
    if syndrome == 0:
        return "exact", pli
    bit = SINGLE_BIT_SYNDROME.get(syndrome)
    if bit is None:
        return "bad", pli
    if bit >= 16:
        pli ^= 1 << (bit - 16)
    return "single", pli


class Scrambler:
    """x^43 + 1 self-synchronous scrambler, MSB of each byte first.

    The state holds the last 43 scrambled bits, bit 0 the newest.
    """

    MASK = (1 << 43) - 1

    def __init__(self, state=0):
        self.state = state & self.MASK

    def scramble(self, data):
        out = bytearray()
        for byte in data:
            result = 0
            for i in range(7, -1, -1):
                bit = ((byte >> i) & 1) ^ ((self.state >> 42) & 1)
                self.state = ((self.state << 1) | bit) & self.MASK
                result = (result << 1) | bit
            out.append(result)
        return bytes(out)

    def descramble(self, data):
        out = bytearray()
        for byte in data:
            result = 0
            for i in range(7, -1, -1):
                bit = (byte >> i) & 1
                result = (result << 1) | (bit ^ ((self.state >> 42) & 1))
                self.state = ((self.state << 1) | bit) & self.MASK
            out.append(result)
        return bytes(out)


class LineBuilder:
    """Builds a line byte stream the way the encapsulator does.

    Faults can be added on purpose: header bit errors (a 32-bit mask, bit 31
    the first bit on the line), a wrong tHEC, a wrong type or a forced PLI.
    Every payload area is scrambled in line order, control frames included.
    """

    def __init__(self, payload_type=PAYLOAD_TYPE_DEFAULT, scrambler_state=0):
        self.payload_type = payload_type
        self.scrambler = Scrambler(scrambler_state)
        self.line = bytearray()
        self.headers = []

    def position(self):
        return len(self.line)

    def offset(self):
        return len(self.line) % BEAT_BYTES

    def _header(self, pli, error_mask):
        header = bytearray(core_header(pli))
        for i in range(4):
            header[i] ^= (error_mask >> (24 - 8 * i)) & 0xFF
        self.headers.append((len(self.line), pli, error_mask))
        self.line += header

    def idle(self, error_mask=0):
        self._header(0, error_mask)

    def idles(self, count):
        for _ in range(count):
            self.idle()

    def frame(self, client, payload_type=None, error_mask=0, thec_error=0):
        if payload_type is None:
            payload_type = self.payload_type
        header = bytearray(payload_header(payload_type))
        header[3] ^= thec_error & 0xFF
        header[2] ^= (thec_error >> 8) & 0xFF
        area = bytes(header) + bytes(client)
        self._header(len(area), error_mask)
        self.line += self.scrambler.scramble(area)

    def control(self, pli, error_mask=0):
        """A frame of PLI 1..4: no client bytes."""
        area = payload_header(self.payload_type)[:pli]
        self._header(pli, error_mask)
        self.line += self.scrambler.scramble(area)

    def raw(self, data):
        self.line += bytes(data)

    def pad_to_offset(self, offset, rng):
        """Send one short frame so that the next header starts at offset."""
        gap = (offset - self.offset() - 8) % BEAT_BYTES
        if gap == 0:
            gap = BEAT_BYTES
        client = bytes(rng.randrange(256) for _ in range(gap))
        self.frame(client)
        return client


class RxResult:
    def __init__(self):
        self.frames = []
        self.counters = [0] * COUNTERS
        self.events = []
        self.state = HUNT
        self.last_header_end = 0


def frame_entries(start, length):
    """Backlog entries of a kept frame, as {beat: words}.

    The client bytes from line byte start on are written as words from the frame's
    first byte, and each word is written in the beat that holds its last byte.
    """
    entries = {}
    for first in range(0, length, BEAT_BYTES):
        last = start + min(first + BEAT_BYTES, length) - 1
        beat = last // BEAT_BYTES
        entries[beat] = entries.get(beat, 0) + 1
    return entries


class Backlog:
    """Room in the extractor's backlog, beat by beat.

    beat_cycles gives the cycle in which each line beat reaches the extractor; beats
    past its end follow one a cycle, and without it every beat follows one a cycle.
    The backlog passes one word on in each cycle in which it holds one.
    """

    def __init__(self, beat_cycles=None):
        self.beat_cycles = list(beat_cycles) if beat_cycles is not None else None
        self.entries = {}
        self.beat = 0
        self.held = 0
        self.last_cycle = None

    def cycle(self, beat):
        if self.beat_cycles is None:
            return beat
        if beat < len(self.beat_cycles):
            return self.beat_cycles[beat]
        end = self.beat_cycles[-1] if self.beat_cycles else -1
        return end + beat - len(self.beat_cycles) + 1

    def _advance(self, beat):
        """Write every beat before this one, and drain up to its cycle."""
        while self.beat < beat:
            self._drain_to(self.cycle(self.beat))
            self.held += self.entries.pop(self.beat, 0) - (1 if self._drain else 0)
            self.beat += 1
        self._drain_to(self.cycle(beat))

    def _drain_to(self, cycle):
        # Words leave in the cycles between two beats
        if self.last_cycle is not None:
            self.held = max(0, self.held - max(0, cycle - self.last_cycle - 1))
        self.last_cycle = cycle
        self._drain = self.held > 0

    def judge(self, start, length):
        """Judge a frame at the beat that holds the end of its payload header.

        Returns True when the backlog has room. The frame is kept only if, after this
        cycle's drain, the free slots exceed the entries that the beat writes for
        earlier frames and for the frame itself, and the beat writes at most two.
        """
        beat = (start - 1) // BEAT_BYTES
        self._advance(beat)
        free = BACKLOG_WORDS - self.held + (1 if self._drain else 0)
        own = frame_entries(start, length)
        written = self.entries.get(beat, 0) + own.get(beat, 0)
        return free > written and written <= 2

    def keep(self, start, length):
        for beat, words in frame_entries(start, length).items():
            self.entries[beat] = self.entries.get(beat, 0) + words


def receive(line, payload_type=PAYLOAD_TYPE_DEFAULT, rx_enable=True,
            descrambler_state=0, beat_cycles=None):
    """Delineate and extract a line stream that is followed by zeros forever.

    Returns an RxResult with the delivered frames (bytes, error flag), the RX
    counters and one event per judged header for reading traces. The FIFO is
    taken to have a free word and queue entry for every kept frame, and the
    backlog's room follows beat_cycles (see Backlog), by default one beat a
    cycle. The line starts on a beat, as it does after a core reset, so the
    model knows in which beat each frame's client bytes begin.
    """
    data = bytes(line)
    size = len(data)
    result = RxResult()
    counters = result.counters
    descrambler = Scrambler(descrambler_state)
    backlog = Backlog(beat_cycles)
    zero_window = bytes(4)

    def window(position):
        if position >= size:
            return zero_window
        chunk = data[position:position + 4]
        return chunk + bytes(4 - len(chunk))

    def payload(position, length):
        chunk = data[position:position + length]
        return chunk + bytes(length - len(chunk))

    # Beat in which the last kept frame's client bytes began through the shifter
    shift_beat = [None]

    def take(position, pli, deliver):
        area = descrambler.descramble(payload(position + 4, pli))
        if not deliver:
            return
        if pli == 0:
            counters[CNT_RX_IDLES] += 1
            return
        if not rx_enable:
            return
        if pli < 5:
            counters[CNT_RX_DISCARDS] += 1
            result.events.append((position, "discard", "control"))
            return
        found_type = (area[0] << 8) | area[1]
        found_thec = (area[2] << 8) | area[3]
        if found_thec != crc16(found_type) or found_type != payload_type:
            counters[CNT_RX_DISCARDS] += 1
            result.events.append((position, "discard", "payload header"))
            return
        start = position + 8
        if not backlog.judge(start, pli - 4):
            counters[CNT_RX_OVERFLOW] += 1
            result.events.append((position, "overflow", "backlog"))
            return
        beat = client_beat(position)
        if beat is not None and beat == shift_beat[0]:
            counters[CNT_RX_OVERFLOW] += 1
            result.events.append((position, "overflow", "shifter"))
            return
        if beat is not None:
            shift_beat[0] = beat
        backlog.keep(start, pli - 4)
        result.frames.append((area[4:], False))
        counters[CNT_RX_FRAMES] += 1

    state = HUNT
    position = 0
    while True:
        if state == HUNT:
            # Search every offset, exact headers only; zeros never match
            found = None
            while position < size:
                kind, pli = check_header(window(position))
                if kind == "exact":
                    found = position
                    break
                position += 1
            if found is None:
                break
            result.events.append((found, "hunt", pli))
            take(found, pli, False)
            state = PRESYNC
            position = found + 4 + pli
            continue

        kind, pli = check_header(window(position))
        result.last_header_end = position + 4
        if kind == "exact" or (kind == "single" and state == SYNC):
            if kind == "single":
                counters[CNT_RX_CORRECTED] += 1
            result.events.append((position, state.lower(), kind, pli))
            take(position, pli, True)
            state = SYNC
            position += 4 + pli
            continue

        counters[CNT_RX_UNCORRECTABLE] += 1
        if state == SYNC:
            counters[CNT_RX_SYNC_LOSSES] += 1
        result.events.append((position, state.lower(), "reject"))
        state = HUNT
        position += 1

    result.state = state
    return result


def client_beat(header_position):
    """Beat in which a frame's client bytes begin, or None when they begin a beat.

    The extractor shifts the client bytes of at most one new frame in a beat.
    Client bytes that begin at byte 0 of a beat need no shift.
    """
    start = header_position + 8
    if start % BEAT_BYTES == 0:
        return None
    return start // BEAT_BYTES


def parse_tx_line(line, payload_type=PAYLOAD_TYPE_DEFAULT, scrambler_state=0):
    """Read a transmitted line stream that starts on a header.

    Every header must be exact, every idle B6 AB 31 E0, and every frame must
    carry the payload type with its tHEC. Returns (frames, idle count, bytes of
    a frame left unfinished at the end).
    """
    descrambler = Scrambler(scrambler_state)
    frames = []
    idles = 0
    position = 0
    size = len(line)
    while position + 4 <= size:
        kind, pli = check_header(line[position:position + 4])
        if kind != "exact":
            raise ValueError("bad core header at byte %d" % position)
        if pli == 0:
            idles += 1
            position += 4
            continue
        if pli < 5:
            raise ValueError("control frame at byte %d" % position)
        if position + 4 + pli > size:
            break
        area = descrambler.descramble(line[position + 4:position + 4 + pli])
        if area[:4] != payload_header(payload_type):
            raise ValueError("bad payload header at byte %d" % position)
        frames.append(bytes(area[4:]))
        position += 4 + pli
    return frames, idles, size - position


def tx_expected(frames):
    """Frames the transmitter must send, in order, from what the client offered.

    Each offered frame is (client bytes, tuser on some beat, last tkeep zero).
    Returns (sent frames, errored count, oversize count).
    """
    sent = []
    errored = 0
    oversize = 0
    for data, tuser, keep_zero in frames:
        size = len(data)
        if keep_zero:
            size = -(-size // BEAT_BYTES) * BEAT_BYTES
        if size > MAX_FRAME_BYTES:
            oversize += 1
        elif tuser or keep_zero:
            errored += 1
        else:
            sent.append(bytes(data))
    return sent, errored, oversize


KEEP = "kept"
DROP_UNCOUNTED = "dropped"
DROP_DISCARD = "discard"
DROP_OVERFLOW = "overflow"


def keep_decision(pli, header_ok, enabled, entry_free, word_free, backlog_room,
                  shifter_free=True):
    """Outcome of the keep or drop rule at a delivered frame's payload header.

    header_ok is True when the tHEC is exact and the type matches. word_free is
    True when at least one FIFO word is free, since a kept frame reserves only
    its first word. shifter_free is False when an earlier kept frame's client
    bytes were shifted in the beat where this frame's client bytes begin. The rules apply in this order:
    disabled or no type loaded, then discard, then room, then the shifter.
    """
    if not enabled:
        return DROP_UNCOUNTED
    if pli < 5 or not header_ok:
        return DROP_DISCARD
    if not (entry_free and word_free and backlog_room):
        return DROP_OVERFLOW
    if not shifter_free:
        return DROP_OVERFLOW
    return KEEP


def rx_accounts_balance(sent, delivered, cut, dropped_whole, discards, counters):
    """Check the RX counters against what a bench saw at the client port.

    Cut frames are delivered and also count as overflow, so the frames sent
    equal RX_FRAMES + RX_OVERFLOW + RX_DISCARDS - cut.
    """
    return (counters[CNT_RX_FRAMES] == delivered
            and counters[CNT_RX_OVERFLOW] == dropped_whole + cut
            and counters[CNT_RX_DISCARDS] == discards
            and sent == delivered + dropped_whole + discards)


def rx_words(frame_bytes):
    """FIFO words a kept RX frame takes."""
    return -(-frame_bytes // BEAT_BYTES)


def rx_stalled(sizes, fifo_words=FIFO_WORDS, egress_words=EGRESS_WORDS, queue_depth=RX_QUEUE_DEPTH):
    """Outcome of RX frames sent while the client holds tready low, in order.

    Each frame is (KEEP, words) when stored whole, ("cut", words) when cut short
    after that many words, or (DROP_OVERFLOW, 0). A frame is kept with a free
    queue entry and one free FIFO word. The egress takes the first words, and a
    frame whose last word has left for the egress holds no queue entry. The
    frames are taken to be far enough apart that the backlog always has room.
    """
    outcomes = []
    stored = 0
    entries = 0
    for size in sizes:
        words = rx_words(size)
        free = fifo_words + egress_words - stored
        if entries >= queue_depth or free < 1:
            outcomes.append((DROP_OVERFLOW, 0))
            continue
        if words > free:
            outcomes.append(("cut", free))
            words = free
        else:
            outcomes.append((KEEP, words))
        stored += words
        if stored > egress_words:
            entries += 1
    return outcomes
