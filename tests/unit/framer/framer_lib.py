"""Link format routines for the framer tests: CRCs, wire units, columns, beats."""

import zlib

COM, SKP, STP, SDP, END, EDB, IDL = 0xBC, 0x1C, 0xFB, 0x5C, 0xFD, 0xFE, 0x7C

B_START, B_LAST, B_KIND, B_HALF, B_CRCBAD, B_CODEERR, B_ABORT = 64, 65, 66, 68, 69, 70, 71
KIND_PKT, KIND_DLLP, KIND_MARKER = 0, 1, 2

EV_CODE_ERROR = 0x03
EV_CRC_ERROR = 0x04
EV_DLLP_CRC_ERROR = 0x05
EV_ABORTED = 0x06
EV_ELASTIC_OVERRUN = 0x07
EV_ONE_SKP = 0x08
EV_DESKEW_LOST = 0x09
EV_TX_UNDERRUN = 0x0A
EV_FRAMING_ERROR = 0x0B

WHY_EDB, WHY_LINK, WHY_DESKEW, WHY_LENGTH, WHY_NO_END, WHY_CONTROL, WHY_UNEXPECTED, WHY_DLLP = range(1, 9)


def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def crc16(data):
    """CRC-16/X-25: polynomial 0x1021 reflected, init 0xFFFF, final XOR 0xFFFF."""
    crc = 0xFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0x8408 if crc & 1 else crc >> 1
    return crc ^ 0xFFFF


# Symbols are (err, k, data)
def ctl(code):
    return (0, 1, code)


def dat(byte):
    return (0, 0, byte)


def sym_word(sym):
    err, k, data = sym
    return (err << 9) | (k << 8) | data


def column_word(column):
    word = 0
    for lane, sym in enumerate(column):
        word |= sym_word(sym) << (10 * lane)
    return word


def packet_bytes(rng, seq, length, length_field=None):
    """Header, body and a good CRC-32, `length` bytes in all."""
    field = length // 4 if length_field is None else length_field
    body = bytes([(seq >> 8) & 0x0F, seq & 0xFF, field & 0xFF, rng.randrange(256)])
    body += bytes(rng.randrange(256) for _ in range(length - 8))
    return body + crc32(body).to_bytes(4, "little")


def dllp_bytes(kind, seq):
    body = bytes([kind, (seq >> 8) & 0x0F, seq & 0xFF, 0])
    return body + crc16(body).to_bytes(2, "little")


def unit_symbols(start, payload, end=END):
    """STP/SDP, payload bytes and END/EDB, padded with IDL to whole columns."""
    syms = [ctl(start)] + [dat(b) for b in payload] + [ctl(end)]
    while len(syms) % 8:
        syms.append(ctl(IDL))
    return [syms[i:i + 8] for i in range(0, len(syms), 8)]


def skip_columns(count):
    return [[ctl(COM)] * 8] + [[ctl(SKP)] * 8 for _ in range(count)]


def idle_column():
    return [ctl(IDL)] * 8


def beat_word(data, start=0, last=0, kind=0, half=0, crcbad=0, codeerr=0, abort=0):
    return (data | start << B_START | last << B_LAST | kind << B_KIND | half << B_HALF
            | crcbad << B_CRCBAD | codeerr << B_CODEERR | abort << B_ABORT)


def bytes_to_beats(data):
    """Split bytes into 8-byte beats, zero-filling the last."""
    beats = []
    for i in range(0, len(data), 8):
        chunk = data[i:i + 8]
        beats.append((int.from_bytes(chunk.ljust(8, b"\0"), "little"), len(chunk)))
    return beats


def packet_beats(data, codeerr=0, abort=0, syndrome=True):
    """Beat words of a packet as the receive framer emits it."""
    data = bytearray(data)
    crcbad = 0
    if syndrome and not abort:
        computed = crc32(data[:-4]).to_bytes(4, "little")
        for i in range(4):
            data[-4 + i] ^= computed[i]
        crcbad = int(any(data[-4:]))
    beats = bytes_to_beats(bytes(data))
    words = []
    for i, (value, count) in enumerate(beats):
        last = i == len(beats) - 1
        words.append(beat_word(value, start=int(i == 0), last=int(last), kind=KIND_PKT,
                               half=int(last and count <= 4),
                               crcbad=crcbad if last else 0,
                               codeerr=codeerr if last else 0,
                               abort=abort if last else 0))
    return words, crcbad, bytes(data[-4:])


def dllp_beat(data, codeerr=0, abort=0):
    data = bytearray(data)
    crcbad = 0
    if not abort:
        computed = crc16(data[:4]).to_bytes(2, "little")
        data[4] ^= computed[0]
        data[5] ^= computed[1]
        crcbad = int(data[4] != 0 or data[5] != 0)
    value = int.from_bytes(bytes(data).ljust(8, b"\0"), "little")
    return beat_word(value, 1, 1, KIND_DLLP, 0, crcbad, codeerr, abort), crcbad, bytes(data[4:6])


def marker_beat(count, codeerr=0):
    return beat_word(count if count <= 5 else 7, 1, 1, KIND_MARKER, 0, 0, codeerr, 0)


def beat_fields(word):
    return {
        "data": word & ((1 << 64) - 1),
        "start": (word >> B_START) & 1,
        "last": (word >> B_LAST) & 1,
        "kind": (word >> B_KIND) & 3,
        "half": (word >> B_HALF) & 1,
        "crcbad": (word >> B_CRCBAD) & 1,
        "codeerr": (word >> B_CODEERR) & 1,
        "abort": (word >> B_ABORT) & 1,
    }


def split_units(words):
    """Group beat words into units, each a list of words."""
    units, current = [], []
    for word in words:
        current.append(word)
        if (word >> B_LAST) & 1:
            units.append(current)
            current = []
    return units, current


def parse_columns(columns):
    """Parse transmitted columns (lists of (k, data)) into wire units.

    Returns a list of dicts: kind pkt/dllp/skip/idle-run, bytes, end, nskp, column index.
    Raises ValueError on anything the link format does not allow.
    """
    units = []
    i = 0
    n = len(columns)
    while i < n:
        col = columns[i]
        k0, d0 = col[0]
        if all(k and d == IDL for k, d in col):
            i += 1
            continue
        if all(k and d == COM for k, d in col):
            count = 0
            j = i + 1
            while j < n and all(k and d == SKP for k, d in columns[j]):
                count += 1
                j += 1
            if j == n:
                break
            units.append({"kind": "skip", "nskp": count, "col": i})
            i = j
            continue
        if k0 and d0 == SDP:
            body = []
            for lane in range(1, 7):
                k, d = col[lane]
                if k:
                    raise ValueError(f"column {i}: control symbol inside DLLP")
                body.append(d)
            k, d = col[7]
            if not k or d not in (END, EDB):
                raise ValueError(f"column {i}: DLLP not ended by END or EDB")
            units.append({"kind": "dllp", "bytes": bytes(body), "end": "END" if d == END else "EDB", "col": i})
            i += 1
            continue
        if k0 and d0 == STP:
            body = []
            lane = 1
            j = i
            end = None
            while end is None:
                if lane == 8:
                    lane = 0
                    j += 1
                    if j >= n:
                        return units
                k, d = columns[j][lane]
                if k:
                    if d in (END, EDB):
                        end = "END" if d == END else "EDB"
                        for rest in range(lane + 1, 8):
                            rk, rd = columns[j][rest]
                            if not (rk and rd == IDL):
                                raise ValueError(f"column {j}: lane {rest} after end is not IDL")
                        break
                    raise ValueError(f"column {j}: control symbol {d:#x} inside packet")
                body.append(d)
                lane += 1
            units.append({"kind": "pkt", "bytes": bytes(body), "end": end, "col": i})
            i = j + 1
            continue
        raise ValueError(f"column {i}: unexpected column {col}")
    return units


def beats_to_wire(words):
    """Wire units the transmit framer must send for a beat stream."""
    units = []
    groups, _ = split_units(words)
    for group in groups:
        last = beat_fields(group[-1])
        kind = last["kind"]
        if kind == KIND_MARKER:
            units.append({"kind": "marker", "nskp": group[0] & 0xFF})
            continue
        data = bytearray()
        for word in group[:-1]:
            data += (word & ((1 << 64) - 1)).to_bytes(8, "little")
        tail = (group[-1] & ((1 << 64) - 1)).to_bytes(8, "little")
        if kind == KIND_DLLP:
            data = bytearray(tail[:6])
            if not last["abort"]:
                computed = crc16(data[:4]).to_bytes(2, "little")
                data[4] ^= computed[0]
                data[5] ^= computed[1]
        else:
            data += tail[:4] if last["half"] else tail
            if not last["abort"]:
                computed = crc32(data[:-4]).to_bytes(4, "little")
                for i in range(4):
                    data[-4 + i] ^= computed[i]
        units.append({"kind": "pkt" if kind == KIND_PKT else "dllp", "bytes": bytes(data).hex(),
                      "end": "EDB" if last["abort"] else "END"})
    return units
