"""Copy engine reference model"""

MASK64 = (1 << 64) - 1
LBA_END = 1 << 48

GOOD = 0
READ_ERROR = 1
WRITE_ERROR = 2
COPY_ERROR = 3
NOT_DONE = 4
BAD_TARGET = 5
BAD_SEGMENT = 6
BAD_LIST = 7
BAD_TOKEN = 8
BAD_RANGES = 9
NO_TOKEN_SPACE = 10
TOKEN_SHORT = 11

CODE_NAMES = ["GOOD", "READ_ERROR", "WRITE_ERROR", "COPY_ERROR", "NOT_DONE", "BAD_TARGET",
              "BAD_SEGMENT", "BAD_LIST", "BAD_TOKEN", "BAD_RANGES", "NO_TOKEN_SPACE", "TOKEN_SHORT"]

# fault kinds as the transcript numbers them
FAULT_CODES = {1: READ_ERROR, 2: READ_ERROR, 3: READ_ERROR, 4: READ_ERROR,
               5: WRITE_ERROR, 6: WRITE_ERROR, 7: COPY_ERROR}

REG_COPY_LIMIT = 0x010
REG_TIMER_PRESCALE = 0x014
REG_TOKEN_TIMEOUT = 0x018
REG_TABLE = 0x100


def be(data, pos, size):
    return int.from_bytes(bytes(data[pos:pos + size]), "big")


def origin(drive, ns, lba):
    return (drive << 80) | (ns << 48) | lba


def hash_origins(origins):
    h = 0xCBF29CE484222325
    for value in origins:
        fold = (value & MASK64) ^ (value >> 64)
        h = ((h ^ fold) * 0x100000001B3) & MASK64
    return h


class Segment:
    """One segment descriptor, or one piece of a WRITE USING TOKEN."""

    def __init__(self, lst, index):
        self.lst = lst
        self.index = index
        self.code = GOOD
        self.blocks = 0
        self.info = None
        self.runs = False
        self.staged = False
        self.src = (0, 0, 0)
        self.dst = (0, 0, 0)
        self.want = []
        self.reads = {}
        self.writes = {}
        self.copied = []
        self.done = False

    def chunks(self):
        """Staged chunks: 8 blocks from the first block, the last one shorter."""
        return [(k, min(8, self.blocks - k)) for k in range(0, self.blocks, 8)]


class Record:
    def __init__(self, lst, index, last, codes, info=None, seg=None):
        self.lst = lst
        self.index = index
        self.last = last
        self.codes = set(codes)
        self.info = info
        self.seg = seg
        self.offered = None


class TokenRow:
    def __init__(self, drive, ns, ranges, timeout):
        self.drive = drive
        self.ns = ns
        self.ranges = ranges
        self.timeout = timeout
        self.ident = None
        self.act_lo = 0
        self.act_hi = 0
        self.user = None


class ParamList:
    def __init__(self, uid, ident, tuser, data, t_first):
        self.uid = uid
        self.ident = ident
        self.tuser = tuser
        self.data = data
        self.t_first = t_first
        self.t_last = None
        self.segments = []
        self.records = []
        self.token = None
        self.new_token = None
        self.faults = []
        self.last_offer = None
        self.either = None


class Engine:
    """Transaction-level copy engine: lists in, commands, data and records out."""

    def __init__(self):
        self.errors = []
        self.memory = {}
        self.expected = []
        self.active = []
        self.lists = {}
        self.pending_faults = {}
        self.last_token_id = None
        self.commands = {}
        self.core_reset()

    def error(self, text):
        self.errors.append(text)

    # registers and resets
    def core_reset(self):
        self.copy_limit = 0xFF
        self.prescale = 0x3FFF
        self.timeout = 0x400
        self.table = [{"desig": 0, "ns": 0, "drive": 0, "valid": False} for _ in range(16)]
        self.tokens = {}
        self.expected = []
        self.active = []
        self.last_check = None

    def reg_write(self, addr, value):
        if addr == REG_COPY_LIMIT:
            self.copy_limit = value & 0xFFFF
        elif addr == REG_TIMER_PRESCALE:
            self.prescale = value & 0xFFFF
        elif addr == REG_TOKEN_TIMEOUT:
            self.timeout = value & 0xFFFF
        elif REG_TABLE <= addr < REG_TABLE + 0x100:
            entry = self.table[(addr - REG_TABLE) >> 4]
            word = value.to_bytes(4, "little")
            field = (addr >> 2) & 3
            if field == 0:
                entry["desig"] = (entry["desig"] & ~0xFFFFFFFF) | int.from_bytes(word, "big")
            elif field == 1:
                entry["desig"] = (entry["desig"] & 0xFFFFFFFF) | (int.from_bytes(word, "big") << 32)
            elif field == 2:
                entry["ns"] = value
            else:
                entry["drive"] = value & 0xF
                entry["valid"] = bool(value >> 31)

    def resolve(self, designator):
        for i, entry in enumerate(self.table):
            if entry["valid"] and entry["desig"] == designator:
                return i
        return None

    # drive memory, by origin of the data a block holds
    def mem_read(self, drive, ns, lba):
        return self.memory.get((drive, ns & 0xFFF, lba), origin(drive, ns, lba))

    def mem_write(self, drive, ns, lba, value):
        self.memory[(drive, ns & 0xFFF, lba)] = value

    def tick(self):
        return 64 * (self.prescale + 1)

    def token_state(self, row, lookup_lo, lookup_hi):
        """0 alive, 1 expired, 2 too close to call."""
        if row.user is not None:
            return 0
        if lookup_hi + 8 < row.act_lo + row.timeout * self.tick():
            return 0
        if lookup_lo > row.act_hi + (row.timeout + 1) * self.tick() + 400:
            return 1
        return 2

    # lists
    def list_start(self, uid, ident, t_first, tuser, data):
        lst = ParamList(uid, ident, tuser, data, t_first)
        self.lists[uid] = lst
        lst.faults = self.pending_faults.pop(uid, [])
        opcode = tuser & 0xFF
        action = (tuser >> 8) & 0x1F
        if (tuser >> 16) & 0xFF != ident:
            self.error("list %d: identifier %d does not match tuser %08x" % (uid, ident, tuser))
        if opcode != 0x83 or action not in (0x00, 0x10, 0x11):
            self.add_record(lst, 0, True, [BAD_LIST])
        elif action == 0x00:
            self.parse_xcopy(lst)
            for fault in lst.faults:
                self.apply_fault(lst, *fault)
        else:
            lst.token_list = True
            lst.placeholder = Record(lst, 0, True, [])
            self.expected.append(lst.placeholder)
        return lst

    def list_end(self, uid, t_last):
        lst = self.lists.get(uid)
        if lst is None:
            self.error("end of list %d, which never started" % uid)
            return
        lst.t_last = t_last
        if getattr(lst, "token_list", False) and lst.placeholder in self.expected:
            at = self.expected.index(lst.placeholder)
            self.expected.remove(lst.placeholder)
            records = []
            self.parse_token(lst, records)
            self.expected[at:at] = records

    def add_record(self, lst, index, last, codes, info=None, seg=None, into=None):
        rec = Record(lst, index, last, codes, info, seg)
        lst.records.append(rec)
        (self.expected if into is None else into).append(rec)
        return rec

    def new_segment(self, lst, index, src, dst, blocks):
        seg = Segment(lst, index)
        seg.src = src
        seg.dst = dst
        seg.blocks = blocks
        seg.info = blocks
        seg.runs = blocks > 0
        seg.staged = src[:2] != dst[:2]
        seg.want = [self.mem_read(src[0], src[1], src[2] + i) for i in range(blocks)]
        if seg.runs:
            self.active.append(seg)
        lst.segments.append(seg)
        return seg

    def parse_xcopy(self, lst):
        data = lst.data
        size = len(data)
        if size < 16:
            self.add_record(lst, 0, True, [BAD_LIST])
            return
        tl = be(data, 2, 2)
        sl = be(data, 8, 4)
        if be(data, 12, 4) != 0 or tl % 32 or tl > 512 or sl % 28:
            self.add_record(lst, 0, True, [BAD_LIST])
            return

        # resolve target descriptors
        entries = []
        for t in range(tl // 32):
            pos = 16 + 32 * t
            if pos + 32 > size:
                self.add_record(lst, 0, True, [BAD_LIST])
                return
            entry = self.resolve(be(data, pos + 8, 8))
            if data[pos] != 0xE4 or entry is None:
                self.add_record(lst, 0, True, [BAD_TARGET])
                return
            entries.append(self.table[entry])

        if sl == 0:
            self.add_record(lst, 0, True, [GOOD], 0)
            return

        # segment descriptors
        failed = False
        count = sl // 28
        for k in range(count):
            pos = 16 + tl + 28 * k
            last = k == count - 1
            if pos + 28 > size:
                self.add_record(lst, k, True, [BAD_LIST])
                return
            blocks = be(data, pos + 10, 2)
            if failed:
                seg = Segment(lst, k)
                seg.code = NOT_DONE
                lst.segments.append(seg)
                self.add_record(lst, k, last, [NOT_DONE], blocks, seg)
                continue
            src_index = be(data, pos + 4, 2)
            dst_index = be(data, pos + 6, 2)
            src_lba = be(data, pos + 12, 8)
            dst_lba = be(data, pos + 20, 8)
            if (data[pos] != 0x02 or be(data, pos + 2, 2) != 0x18 or src_index >= len(entries)
                    or dst_index >= len(entries) or src_lba + blocks > LBA_END or dst_lba + blocks > LBA_END):
                seg = Segment(lst, k)
                seg.code = BAD_SEGMENT
                lst.segments.append(seg)
                self.add_record(lst, k, last, [BAD_SEGMENT], None, seg)
                failed = True
                continue
            src = entries[src_index]
            dst = entries[dst_index]
            seg = self.new_segment(lst, k, (src["drive"], src["ns"], src_lba), (dst["drive"], dst["ns"], dst_lba),
                                   blocks)
            self.add_record(lst, k, last, [GOOD], blocks, seg)

    def parse_token(self, lst, records):
        data = lst.data
        tuser = lst.tuser
        action = (tuser >> 8) & 0x1F
        lu = (tuser >> 24) & 0xF
        base = 16 if action == 0x10 else 48
        if len(data) < base:
            self.add_record(lst, 0, True, [BAD_LIST], into=records)
            return
        length = be(data, 14, 2) if action == 0x10 else be(data, 46, 2)
        if length % 16 or len(data) < base + length:
            self.add_record(lst, 0, True, [BAD_LIST], into=records)
            return
        ranges = [(be(data, base + 16 * i, 8), be(data, base + 16 * i + 8, 4)) for i in range(length // 16)]
        if not self.table[lu]["valid"]:
            self.add_record(lst, 0, True, [BAD_TARGET], into=records)
            return
        if not 1 <= len(ranges) <= 2 or any(n == 0 or lba + n > LBA_END for lba, n in ranges):
            self.add_record(lst, 0, True, [BAD_RANGES], into=records)
            return
        if action == 0x10:
            self.populate(lst, lu, ranges, be(data, 4, 4), records)
        else:
            self.write_using_token(lst, lu, ranges, be(data, 12, 4), be(data, 16, 4), records)

    def populate(self, lst, lu, ranges, timeout, records):
        live = 0
        unsure = 0
        for row in self.tokens.values():
            state = self.token_state(row, lst.t_last, lst.t_last + 40)
            live += state == 0
            unsure += state == 2
        if live >= 64:
            self.add_record(lst, 0, True, [NO_TOKEN_SPACE], into=records)
            return
        if live + unsure >= 64:
            self.error("list %d: token space too close to call" % lst.uid)
        if timeout == 0:
            timeout = self.timeout
        entry = self.table[lu]
        lst.new_token = TokenRow(entry["drive"], entry["ns"], ranges, min(timeout, 0xFFFF))
        self.add_record(lst, 0, True, [GOOD], into=records)

    def write_using_token(self, lst, lu, ranges, offset, ident, records):
        row = self.tokens.get(ident & 0x3F)
        if row is None or row.ident != ident:
            self.add_record(lst, 0, True, [BAD_TOKEN], into=records)
            return
        lst.token = row

        # a lookup after the user's last record is offered, or near the expiry, may go either way
        if row.user is not None:
            if row.user.records and row.user.records[-1].offered is not None:
                lst.either = "release"
            else:
                self.add_record(lst, 0, True, [BAD_TOKEN], into=records)
                return
        state = self.token_state(row, lst.t_last, lst.t_last + 40)
        if state == 2:
            lst.either = "expiry"
            state = 0
        if state != 0:
            del self.tokens[ident & 0x3F]
            self.add_record(lst, 0, True, [BAD_TOKEN], into=records)
            return
        size = sum(n for _, n in row.ranges)
        if offset > size or sum(n for _, n in ranges) > size - offset:
            codes = [TOKEN_SHORT, BAD_TOKEN] if lst.either else [TOKEN_SHORT]
            lst.either = None
            self.add_record(lst, 0, True, codes, into=records)
            return
        if lst.either != "release":
            row.user = lst
        entry = self.table[lu]

        # one piece wherever either side's range ends
        src = 0
        skip = offset
        while skip >= row.ranges[src][1]:
            skip -= row.ranges[src][1]
            src += 1
        pieces = []
        for lba, count in ranges:
            while count:
                take = min(count, row.ranges[src][1] - skip)
                pieces.append((row.ranges[src][0] + skip, lba, take))
                skip += take
                lba += take
                count -= take
                if skip == row.ranges[src][1]:
                    src += 1
                    skip = 0
        codes = [GOOD, BAD_TOKEN] if lst.either else [GOOD]
        for i, (src_lba, dst_lba, count) in enumerate(pieces):
            seg = self.new_segment(lst, i, (row.drive, row.ns, src_lba), (entry["drive"], entry["ns"], dst_lba),
                                   count)
            self.add_record(lst, i, i == len(pieces) - 1, codes, count, seg, into=records)
        for fault in lst.faults:
            self.apply_fault(lst, *fault)

    def fault(self, uid, seg, piece, kind):
        lst = self.lists.get(uid)
        if lst is None or (not lst.segments and getattr(lst, "token_list", False)):
            self.pending_faults.setdefault(uid, []).append((seg, piece, kind))
            if lst is not None:
                lst.faults.append((seg, piece, kind))
            return
        self.apply_fault(lst, seg, piece, kind)

    def apply_fault(self, lst, seg, piece, kind):
        """The faulted segment reports its error, every later one NOT_DONE."""
        for s in lst.segments:
            if s.index >= seg and s.code == GOOD:
                s.code = FAULT_CODES[kind] if s.index == seg else NOT_DONE
        for rec in lst.records:
            if rec.seg is not None and rec.seg.index >= seg:
                rec.codes = {rec.seg.code}

    # commands observed on the submission port
    def command(self, drive, op, ns, lba, blocks, src):
        self.commands[drive] = self.commands.get(drive, 0) + 1
        if op == "r":
            for seg in self.active:
                s_drive, s_ns, s_lba = seg.src
                if seg.staged and (s_drive, s_ns) == (drive, ns) and s_lba <= lba < s_lba + seg.blocks:
                    offset = lba - s_lba
                    if offset % 8 or blocks != min(8, seg.blocks - offset) or offset in seg.reads:
                        self.error("read %d blocks at %x: not a chunk of list %d segment %d"
                                   % (blocks, lba, seg.lst.uid, seg.index))
                    seg.reads[offset] = blocks
                    return
        elif op == "w":
            for seg in self.active:
                d_drive, d_ns, d_lba = seg.dst
                if seg.staged and (d_drive, d_ns) == (drive, ns) and d_lba <= lba < d_lba + seg.blocks:
                    offset = lba - d_lba
                    if seg.reads.get(offset) != blocks or offset in seg.writes:
                        self.error("write %d blocks at %x without its read in list %d segment %d"
                                   % (blocks, lba, seg.lst.uid, seg.index))
                    seg.writes[offset] = blocks
                    return
        elif op == "c":
            for seg in self.active:
                d_drive, d_ns, d_lba = seg.dst
                if not seg.staged and (d_drive, d_ns) == (drive, ns) and d_lba <= lba < d_lba + seg.blocks:
                    offset = lba - d_lba
                    if (src != seg.src[2] + offset or blocks > self.copy_limit + 1
                            or lba + blocks > d_lba + seg.blocks
                            or any(o < offset + blocks and offset < o + n for o, n in seg.copied)):
                        self.error("Copy of %d blocks from %x to %x does not fit list %d segment %d"
                                   % (blocks, src, lba, seg.lst.uid, seg.index))
                    seg.copied.append((offset, blocks))
                    return
        self.error("command %s on drive %d namespace %d LBA %x matches no segment" % (op, drive, ns, lba))

    # status records
    def offer(self, cycle):
        if not self.expected:
            self.error("status record offered at %d with none expected" % cycle)
            return
        if self.expected[0].offered is None:
            self.expected[0].offered = cycle

    def settle(self, rec, code):
        """First record of a WRITE USING TOKEN planned both ways."""
        lst = rec.lst
        row = lst.token
        why = lst.either
        lst.either = None
        if code != BAD_TOKEN:
            for other in lst.records:
                other.codes = {GOOD}
            if why == "release":
                if row.user is not None:
                    self.error("list %d took its token while another list held it" % lst.uid)
                row.user = lst
            return
        rec.codes = {BAD_TOKEN}
        rec.last = True
        rec.info = 0
        rec.seg = None
        self.expected = [r for r in self.expected if r.lst is not lst]
        for seg in lst.segments:
            if seg.reads or seg.writes or seg.copied:
                self.error("list %d refused with BAD_TOKEN after it issued commands" % lst.uid)
            if seg in self.active:
                self.active.remove(seg)
        lst.segments = []
        lst.records = [rec]
        if row.user is lst:
            row.user = None
        if why == "expiry" and self.tokens.get(row.ident & 0x3F) is row:
            del self.tokens[row.ident & 0x3F]

    def status(self, cycle, word, last):
        if not self.expected:
            self.error("status record %016x with none expected" % word)
            return None
        rec = self.expected.pop(0)
        code = word & 0xF
        if rec.lst.either and rec.index == 0:
            self.settle(rec, code)
        text = "list %d index %d" % (rec.lst.ident, rec.index)
        if rec.lst.last_offer is None:
            rec.lst.last_offer = cycle
        if code not in rec.codes:
            self.error("%s: %s, expected %s" % (text, CODE_NAMES[code] if code < 12 else code,
                                                "|".join(CODE_NAMES[c] for c in sorted(rec.codes))))
        if (word >> 4) & 0xF or (word >> 8) & 0xFF != rec.lst.ident or (word >> 16) & 0xFFFF != rec.index:
            self.error("%s: record %016x has wrong fields" % (text, word))
        if bool(last) != rec.last:
            self.error("%s: last flag %d" % (text, last))
        info = word >> 32
        if rec.info is not None and info != rec.info:
            self.error("%s: info %08x, expected %08x" % (text, info, rec.info))
        if rec.seg is not None:
            self.retire(rec.seg, code)
        if rec.lst.new_token is not None and code == GOOD:
            self.token_created(rec.lst, info, cycle)
        if last and rec.lst.token is not None:
            row = rec.lst.token
            if row.user is rec.lst:
                row.user = None
                row.act_lo = cycle - 4
                row.act_hi = cycle
        return rec

    def retire(self, seg, code):
        seg.done = True
        if seg in self.active:
            self.active.remove(seg)
        if not seg.runs:
            return
        if code == GOOD:
            if seg.staged:
                chunks = dict(seg.chunks())
                if seg.reads != chunks or seg.writes != chunks:
                    self.error("list %d segment %d GOOD without all its chunks" % (seg.lst.uid, seg.index))
            elif sum(n for _, n in seg.copied) != seg.blocks:
                self.error("list %d segment %d GOOD with %d of %d blocks copied"
                           % (seg.lst.uid, seg.index, sum(n for _, n in seg.copied), seg.blocks))
            for i, value in enumerate(seg.want):
                self.mem_write(seg.dst[0], seg.dst[1], seg.dst[2] + i, value)
        else:
            for i in range(seg.blocks):
                self.mem_write(seg.dst[0], seg.dst[1], seg.dst[2] + i, None)

    def token_created(self, lst, ident, cycle):
        row = lst.new_token
        old = self.tokens.get(ident & 0x3F)
        if old is not None and self.token_state(old, lst.t_last, cycle) == 0:
            self.error("token %08x placed on a row with a live token" % ident)
        if self.last_token_id is not None and ident >> 6 == self.last_token_id >> 6:
            self.error("token %08x keeps the previous check value" % ident)
        if self.last_check is None and ident >> 6 > 1:
            self.error("first token after a core reset has check value %x" % (ident >> 6))
        if self.last_check is not None and ident >> 6 != (self.last_check + 1) & 0x3FFFFFF:
            self.error("token %08x does not follow check value %x" % (ident, self.last_check))
        self.last_check = ident >> 6
        for below in range(ident & 0x3F):
            row_below = self.tokens.get(below)
            if row_below is None or self.token_state(row_below, lst.t_last, cycle) == 1:
                self.error("token %08x placed above the free row %d" % (ident, below))
                break
        self.last_token_id = ident
        row.ident = ident
        row.act_lo = lst.t_last
        row.act_hi = cycle
        self.tokens[ident & 0x3F] = row

    def data(self, uid, index, value):
        lst = self.lists.get(uid)
        segs = [s for s in lst.segments if s.index == index] if lst else []
        if not segs:
            self.error("data of unknown list %d segment %d" % (uid, index))
            return
        if None in segs[0].want:
            return
        if hash_origins(segs[0].want) != value:
            self.error("list %d segment %d: destination data differ from the source" % (uid, index))
