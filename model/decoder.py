"""Decoder of the sldc_enc output stream, written apart from the encoder model."""

import sys


class DecodeError(Exception):
    pass


class BitReader:
    def __init__(self, payload):
        self.payload = payload
        self.offset = 0

    def remaining(self):
        return len(self.payload) * 8 - self.offset

    def take(self, count):
        if count > self.remaining():
            raise DecodeError("packet ends inside a symbol")
        value = 0
        for _ in range(count):
            byte = self.payload[self.offset >> 3]
            value = value << 1 | (byte >> (7 - (self.offset & 7))) & 1
            self.offset += 1
        return value

    def peek(self, count):
        saved = self.offset
        value = self.take(min(count, self.remaining()))
        self.offset = saved
        return value, min(count, self.remaining())


class Decoder:
    """Rebuilds records from output beats and checks every copy pointer's range."""

    def __init__(self):
        self.events = []
        self.history = bytearray(1024)
        self.synced = False
        self.scheme = 1
        self.written = 0
        self.position = 0
        self.packet = []
        self.packet_user = None

    # Beats into packets
    def beat(self, user, last, keep, data):
        if self.packet and user != self.packet_user:
            raise DecodeError("tuser changes inside a packet")
        self.packet_user = user
        self.packet.append((keep, data))
        if not last:
            if keep != 0xF:
                raise DecodeError(f"tkeep {keep:X} on a beat that is not last")
            return
        packet, self.packet = self.packet, []
        if user:
            if len(packet) != 1 or packet[0][0] != 0xF:
                raise DecodeError("answer is not one full beat")
            word = packet[0][1]
            if word == 0xC0000000:
                self.events.append(("notice", word))
                self.synced = False
            else:
                self.events.append(("answer", word))
            return
        if keep != 0xF:
            raise DecodeError(f"last beat tkeep {keep:X}, so the pad to the 32-bit boundary is missing")
        payload = b"".join(word.to_bytes(4, "little") for _, word in packet)
        self.events.append(("record", self.record(payload)))

    # Record packet
    # Before the first data symbol we are outside the encoded record, where a Reset or Scheme
    # symbol must be followed at once by a data symbol (or a Flush symbol, which the encoder
    # never sends).
    def record(self, payload):
        reader = BitReader(payload)
        out = bytearray()
        started = False
        waiting = None
        while True:
            start = reader.offset
            code = self.control_ahead(reader)
            if code is not None:
                if waiting is not None:
                    raise DecodeError(f"{waiting} at bit {waiting_bit} is followed by a control symbol"
                                      " outside the record")
                if code in (0b0101, 0b0110):
                    if started:
                        raise DecodeError(f"Reset {code - 0b0100} inside a record")
                    self.synced = True
                    self.written = 0
                    self.position = 1024
                    self.scheme = code - 0b0100
                    waiting = f"Reset {self.scheme}"
                elif code in (0b0001, 0b0010):
                    self.scheme = code
                    if not started:
                        waiting = f"Scheme {code}"
                elif code == 0b0100:
                    if not started:
                        raise DecodeError("End of Record without a data symbol")
                    break
                else:
                    raise DecodeError(f"control code {code:04b}")
                waiting_bit = start
                continue
            if not self.synced:
                raise DecodeError("data before Reset 1 or Reset 2")
            started = True
            waiting = None
            if self.scheme == 2:
                value = reader.take(8)
                if value == 0xFF and reader.take(1) != 0:
                    raise DecodeError("0xFF without its stuffing bit")
                self.put(out, value)
            elif reader.take(1) == 0:
                self.put(out, reader.take(8))
            else:
                self.copy(reader, out)

        # Pad: zero bits up to the next 32-bit boundary, then nothing
        boundary = (reader.offset + 31) // 32 * 32
        while reader.remaining() and reader.offset < boundary:
            if reader.take(1):
                raise DecodeError(f"pad bit {reader.offset - 1} after End of Record is 1")
        if reader.offset < boundary:
            raise DecodeError(f"packet ends {boundary - reader.offset} bits short of the 32-bit boundary"
                              " after End of Record")
        if len(payload) % 4:
            raise DecodeError(f"{reader.remaining() // 8} bytes follow the pad of End of Record, not whole words")
        if reader.remaining():
            words = reader.remaining() // 32
            raise DecodeError(f"{words} word{'s' if words > 1 else ''} after the pad of End of Record")
        return bytes(out)

    def control_ahead(self, reader):
        # Nine ones can only start a control symbol in either scheme.
        value, count = reader.peek(9)
        if count == 9 and value == 0x1FF:
            reader.take(9)
            return reader.take(4)
        return None

    def put(self, out, value):
        self.history[self.position % 1024] = value
        self.position = (self.position + 1) & 0xFFFF
        self.written += 1
        out.append(value)

    def copy(self, reader, out):
        if reader.take(1) == 0:
            length = 2 + reader.take(1)
        elif reader.take(1) == 0:
            length = 4 + reader.take(2)
        elif reader.take(1) == 0:
            length = 8 + reader.take(3)
        elif reader.take(1) == 0:
            length = 16 + reader.take(4)
        else:
            length = 32 + reader.take(8)
            if length > 271:
                raise DecodeError(f"copy length {length}")
        address = reader.take(10)

        # Range check: the source must lie in the bytes written since the last reset
        distance = (self.position - address) % 1024
        if not 1 <= distance <= min(1023, self.written):
            raise DecodeError(
                f"copy at position {self.position:#06x} to address {address} (distance {distance},"
                f" {self.written} bytes since the last reset)")
        for step in range(length):
            self.put(out, self.history[(address + step) % 1024])


def decode(beats):
    decoder = Decoder()
    for beat in beats:
        decoder.beat(*beat)
    if decoder.packet:
        raise DecodeError("stream ends inside a packet")
    return decoder.events


def main(argv):
    beats = []
    with open(argv[1]) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if not text:
                continue
            word = int(text, 16)
            if word == 0x3FFFFFFFFF:
                break
            beats.append((word >> 37 & 1, word >> 36 & 1, word >> 32 & 0xF, word & 0xFFFFFFFF))
    events = decode(beats)
    for kind, value in events:
        if kind == "record":
            print(f"record {len(value)} bytes")
        else:
            print(f"{kind} {value:08X}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
