"""Packer reference model."""

MASK64 = (1 << 64) - 1

# Register map
REG_ID = 0x00
REG_IDLE_TIMEOUT = 0x04
REG_TBUF_CREDITS = 0x08
REG_ERROR = 0x0C
REG_STATUS = 0x10
REG_QUAD_COUNT = 0x14
REG_WARP_COUNT = 0x18
ID_VALUE = 0x5057_0100
RESP_OKAY = 0
RESP_SLVERR = 2

# Sizes
NUM_SLICES = 8
QUADS_PER_SLICE = 512
COUNT_MAX = 15


def mix64(value):
    """Mix 64 bits (splitmix64 finalizer), as the testbench does."""
    z = (value + 0x9E37_79B9_7F4A_7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58_476D_1CE4_E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D0_49BB_1331_11EB) & MASK64
    return z ^ (z >> 31)


def make_quad(x, y, mask, primitive):
    """Rasterizer word: x [5:0], y [11:6], coverage [15:12], primitive [31:16]."""
    return (x & 63) | (y & 63) << 6 | (mask & 15) << 12 | (primitive & 0xFFFF) << 16


def quad_x(word):
    return word & 63


def quad_y(word):
    return word >> 6 & 63


def quad_mask(word):
    return word >> 12 & 15


def slice_of(word):
    """Slice {y[0], x[1:0]}."""
    return (quad_y(word) & 1) << 2 | quad_x(word) & 3


def index_of(word):
    """Quad index inside the slice {y[5:1], x[5:2]}."""
    return (quad_y(word) >> 1) << 4 | quad_x(word) >> 2


def scoreboard_place(index):
    """Scoreboard bank x[4] ^ y[1], SRAM address {y[5:1], x[5]} and field x[3:2] of a quad index."""
    word_address = index >> 2
    return (word_address ^ word_address >> 2) & 1, word_address >> 1, index & 3


def initial_color(parity, slice_number, index, pixel):
    """Tile-buffer contents at start of simulation."""
    return mix64(0x7469_6C65_0000_0000 ^ parity << 24 ^ slice_number << 16 ^ index << 4 ^ pixel)


def blend_color(destination, word33, pixel):
    """Color the shader writes back for one pixel."""
    return mix64(destination ^ (word33 << 8 & MASK64) ^ (pixel << 60 & MASK64) ^ 0x626C_656E_6400_0000)


def discard_mask(word33, pixel_percent, quad_percent):
    """Pixels the shader discards for a delivered quad."""
    if mix64(word33 ^ 0x7175_6164_0000_0000) % 100 < quad_percent:
        return 0xF
    mask = 0
    for pixel in range(4):
        if mix64(word33 ^ pixel << 40 ^ 0x7069_7865_6C00_0000) % 100 < pixel_percent:
            mask |= 1 << pixel
    return mask


class Registers:
    """AXI4-Lite register file as software sees it."""

    def __init__(self):
        self.reset_axi()
        self.error = 0
        self.quad_count = 0
        self.warp_count = 0
        self.core_in_reset = False

    def reset_axi(self):
        self.idle_timeout = 256
        self.tbuf_credits = 8

    def reset_core(self):
        self.error = 0
        self.quad_count = 0
        self.warp_count = 0

    def read(self, address):
        """Return (data, response)."""
        if address == REG_ID:
            return ID_VALUE, RESP_OKAY
        if address == REG_IDLE_TIMEOUT:
            return self.idle_timeout, RESP_OKAY
        if address == REG_TBUF_CREDITS:
            return self.tbuf_credits, RESP_OKAY
        if address == REG_ERROR:
            return (0 if self.core_in_reset else self.error), RESP_OKAY
        if address == REG_QUAD_COUNT:
            return (0 if self.core_in_reset else self.quad_count & 0xFFFF_FFFF), RESP_OKAY
        if address == REG_WARP_COUNT:
            return (0 if self.core_in_reset else self.warp_count & 0xFFFF_FFFF), RESP_OKAY
        if address == REG_STATUS:
            return (0x100 if self.core_in_reset else 0), RESP_OKAY
        return 0, RESP_SLVERR

    def write(self, address, data, strobe):
        """Apply a write with byte strobes; return the response."""
        keep = 0
        for lane in range(4):
            if strobe >> lane & 1:
                keep |= 0xFF << 8 * lane
        if address == REG_IDLE_TIMEOUT:
            self.idle_timeout = (self.idle_timeout & ~keep | data & keep) & 0xFFFF
            return RESP_OKAY
        if address == REG_TBUF_CREDITS:
            self.tbuf_credits = (self.tbuf_credits & ~keep | data & keep) & 0xF
            return RESP_OKAY
        if address == REG_ERROR:
            self.error &= ~(data & keep) & 0xFF
            return RESP_OKAY
        if address in (REG_ID, REG_STATUS, REG_QUAD_COUNT, REG_WARP_COUNT):
            return RESP_OKAY
        return RESP_SLVERR

    def effective_credits(self):
        """Credits that a slice takes when its clear ends: 0 acts as 1."""
        return max(self.tbuf_credits, 1)


class Packer:
    """Transaction-level packer: program-order colors, bins, pending-write counts and count errors."""

    def __init__(self, registers):
        self.registers = registers
        self.memory = {}
        self.pixel_percent = 0
        self.quad_percent = 0
        self.reset()

    def reset(self):
        """Core reset: the bank array keeps its contents, every count and bin restarts."""
        self.bin = 0
        self.counts = [[[0] * 4 for _ in range(QUADS_PER_SLICE)] for _ in range(NUM_SLICES)]
        self.in_flight = []
        self.registers.reset_core()

    def color(self, parity, slice_number, index, pixel):
        key = (parity, slice_number, index, pixel)
        if key not in self.memory:
            self.memory[key] = initial_color(parity, slice_number, index, pixel)
        return self.memory[key]

    def accept(self, quads, eob):
        """Take one rasterizer transfer; return (word33, expected colors) per quad in order.

        A quad reads the colors that every earlier quad on its pixels wrote, so the image is
        advanced in program order at acceptance.
        """
        results = []
        for quad in quads:
            parity = self.bin & 1
            word = quad | parity << 32
            slice_number = slice_of(quad)
            index = index_of(quad)
            mask = quad_mask(quad)
            colors = [self.color(parity, slice_number, index, pixel) for pixel in range(4)]
            discards = discard_mask(word, self.pixel_percent, self.quad_percent)
            for pixel in range(4):
                if mask >> pixel & 1 and not discards >> pixel & 1:
                    self.memory[(parity, slice_number, index, pixel)] = blend_color(colors[pixel], word, pixel)
            results.append((word, colors))
            self.in_flight.append(word)
            self.registers.quad_count += 1
        if eob:
            self.bin += 1
        return results

    def drain(self):
        """Deliver and complete every quad in flight: each count rises and falls once."""
        for word in self.in_flight:
            slice_number = slice_of(word)
            index = index_of(word)
            mask = quad_mask(word)
            for pixel in range(4):
                if mask >> pixel & 1:
                    self.increment(slice_number, index, pixel)
            self.complete(slice_number, index, mask)
        self.in_flight = []

    def increment(self, slice_number, index, pixel):
        assert self.counts[slice_number][index][pixel] < COUNT_MAX
        self.counts[slice_number][index][pixel] += 1

    def complete(self, slice_number, index, mask):
        """A write completion decrements the counts of its coverage mask."""
        for pixel in range(4):
            if mask >> pixel & 1:
                if self.counts[slice_number][index][pixel] == 0:
                    self.registers.error |= 1 << slice_number
                else:
                    self.counts[slice_number][index][pixel] -= 1


def self_test():
    """Check the address mapping against the field layout of the contract."""
    for y in range(64):
        for x in range(64):
            word = make_quad(x, y, 0xF, 0)
            index = index_of(word)
            assert 0 <= index < 512
            bank, address, field = scoreboard_place(index)
            assert bank == (x >> 4 ^ y >> 1) & 1
            assert (address << 1 | bank ^ address >> 1 & 1) << 2 | field == index
    seen = {(slice_of(make_quad(x, y, 1, 0)), index_of(make_quad(x, y, 1, 0))) for y in range(64) for x in range(64)}
    assert len(seen) == 4096
    registers = Registers()
    registers.write(REG_IDLE_TIMEOUT, 0xFFFF_1234, 0b0001)
    assert registers.read(REG_IDLE_TIMEOUT) == (0x0134, RESP_OKAY)
    assert registers.read(0x1C)[1] == RESP_SLVERR
    print("reference model self-test passed")


if __name__ == "__main__":
    self_test()
