# -----------------------------------------------------------------------------
# dsp_model.py    Bit-exact reference model of the DSP segment
# -----------------------------------------------------------------------------

from dataclasses import dataclass, replace

ID_VALUE = 0x4453_5001
ATTRIBUTE_WORDS = 5
CONFIG_RESET = 0x0000_00FE

OKAY = 0
SLVERR = 2

OP_WRITE = 0
OP_READ = 1
OP_CAPTURE = 2
OP_SHIFT = 3

ADDRESS_ID = 0x800
ADDRESS_SIZE = 0x804
ADDRESS_DEBUG_CTRL = 0x808
ADDRESS_BOUNDARY = 0x80C
ADDRESS_CHAIN_LO = 0x810
ADDRESS_CHAIN_HI = 0x814

# Waiting longer than this for the configuration side means the model hangs.
WAIT_LIMIT = 10_000


class UnspecifiedOperation(Exception):
    """A setting whose result the specification leaves open."""


def bits(width):
    return (1 << width) - 1


def signed(value, width):
    value &= bits(width)
    return value - (1 << width) if value >> (width - 1) else value


def merge_bytes(old, new, strobes):
    for byte in range(4):
        if strobes >> byte & 1:
            lane = 0xFF << (8 * byte)
            old = (old & ~lane) | (new & lane)
    return old & bits(32)


# =============================================================================
# Slice
# =============================================================================

@dataclass
class SliceInputs:
    a: int = 0
    b: int = 0
    c: int = 0
    d: int = 0
    opmode: int = 0
    alumode: int = 0
    inmode: int = 0
    cea1: int = 0
    cea2: int = 0
    ceb: int = 0
    cec: int = 0
    ced: int = 0
    cead: int = 0
    cem: int = 0
    cep: int = 0
    cectrl: int = 0
    rsta: int = 0
    rstb: int = 0
    rstc: int = 0
    rstd: int = 0
    rstad: int = 0
    rstm: int = 0
    rstp: int = 0
    rstctrl: int = 0

    @classmethod
    def enabled(cls, **fields):
        """Inputs with every clock enable high."""
        enables = dict(cea1=1, cea2=1, ceb=1, cec=1, ced=1, cead=1,
                       cem=1, cep=1, cectrl=1)
        enables.update(fields)
        return cls(**enables)


@dataclass
class SliceOutputs:
    p: int
    detect: int
    bdetect: int
    acout: int
    bcout: int
    pcout: int


class Attributes:
    """Five attribute words of one slice, as held in the tile."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.config = CONFIG_RESET
        self.pattern = 0
        self.mask = 0

    # word access
    def read(self, word):
        if word == 0:
            return self.config
        if word == 1:
            return self.pattern & bits(32)
        if word == 2:
            return self.pattern >> 32
        if word == 3:
            return self.mask & bits(32)
        if word == 4:
            return self.mask >> 32
        return 0

    def write(self, word, data, strobes):
        value = merge_bytes(self.read(word), data, strobes)
        if word == 0:
            self.config = value & bits(14)
        elif word == 1:
            self.pattern = (self.pattern & ~bits(32)) | value
        elif word == 2:
            self.pattern = (self.pattern & bits(32)) | (value & bits(16)) << 32
        elif word == 3:
            self.mask = (self.mask & ~bits(32)) | value
        elif word == 4:
            self.mask = (self.mask & bits(32)) | (value & bits(16)) << 32

    def words(self):
        return [self.read(word) for word in range(ATTRIBUTE_WORDS)]

    # decoded fields
    @property
    def areg(self):
        return self.config & 3

    @property
    def breg(self):
        return self.config >> 2 & 1

    @property
    def creg(self):
        return self.config >> 3 & 1

    @property
    def dreg(self):
        return self.config >> 4 & 1

    @property
    def adreg(self):
        return self.config >> 5 & 1

    @property
    def mreg(self):
        return self.config >> 6 & 1

    @property
    def preg(self):
        return self.config >> 7 & 1

    @property
    def a_input(self):
        return self.config >> 8 & 1

    @property
    def b_input(self):
        return self.config >> 9 & 1

    @property
    def acout_sel(self):
        return self.config >> 10 & 1

    @property
    def lanes(self):
        return self.config >> 11 & 3

    @property
    def pat_source(self):
        return self.config >> 13 & 1


def config_word(areg=2, breg=1, creg=1, dreg=1, adreg=1, mreg=1, preg=1,
                a_input=0, b_input=0, acout_sel=0, lanes=0, pat_source=0):
    return (areg | breg << 2 | creg << 3 | dreg << 4 | adreg << 5
            | mreg << 6 | preg << 7 | a_input << 8 | b_input << 9
            | acout_sel << 10 | lanes << 11 | pat_source << 13)


def preadder(inmode, a, d):
    a &= bits(27)
    if inmode == 0:
        return a
    if inmode == 1:
        return (d + a) & bits(27)
    if inmode == 2:
        return (d - a) & bits(27)
    return d


def multiply(ad, b):
    return (signed(ad, 27) * signed(b, 18)) & bits(48)


def lane_width(lanes, x_select):
    if x_select != 2:
        return 48
    return (48, 24, 12, 12)[lanes]


def alu(alumode, x, y, z, w, width):
    if alumode & 4:
        operation = alumode & 3
        if operation == 0:
            return x & z
        if operation == 1:
            return x | z
        if operation == 2:
            return x ^ z
        return ~(x ^ z) & bits(48)

    subtract = alumode & 1
    result = 0
    for offset in range(0, 48, width):
        lane = [value >> offset & bits(width) for value in (x, y, z, w)]
        addend = lane[0] + lane[1] + lane[3]
        total = lane[2] - addend if subtract else lane[2] + addend
        result |= (total & bits(width)) << offset
    return result


def pattern_match(result, pattern, mask):
    detect = int(((result ^ pattern) & ~mask & bits(48)) == 0)
    bdetect = int(((result ^ ~pattern) & ~mask & bits(48)) == 0)
    return detect, bdetect


class Slice:
    """Datapath of one slice: register banks, bypasses, pre-adder, multiplier, ALU."""

    BANKS = ("a1", "a2", "b", "c", "d", "ctrl", "ad", "m", "p")

    def __init__(self):
        self.reset()
        self._next = None

    def reset(self):
        for bank in self.BANKS:
            setattr(self, bank, 0)
        self.detect = 0
        self.bdetect = 0

    def evaluate(self, west, acin, bcin, pcin, attributes):
        at = attributes

        # operand stages
        a_in = (acin if at.a_input else west.a) & bits(30)
        a1_stage = self.a1 if at.areg >= 2 else a_in
        a2_stage = self.a2 if at.areg >= 1 else a1_stage
        b_in = (bcin if at.b_input else west.b) & bits(18)
        b_stage = self.b if at.breg else b_in
        c_stage = self.c if at.creg else west.c & bits(48)
        d_stage = self.d if at.dreg else west.d & bits(27)

        # control register fields
        opmode = self.ctrl & bits(6)
        alumode = self.ctrl >> 6 & bits(3)
        inmode = self.ctrl >> 9 & bits(2)
        x_select = opmode & 3
        z_select = opmode >> 2 & 3
        w_select = opmode >> 4 & 3

        # pre-adder and multiplier
        ad_in = preadder(inmode, a2_stage, d_stage)
        ad_stage = self.ad if at.adreg else ad_in
        product = multiply(ad_stage, b_stage)
        m_stage = self.m if at.mreg else product

        # operand selects
        if not at.preg and (z_select == 2 or w_select == 2):
            raise UnspecifiedOperation("P feedback selected with PREG=0")
        # The product exists only as the vectors M0 and M1, so a logic
        # operation takes X as 0 (the final else)
        if x_select == 1 and not alumode & 4:
            x, y = m_stage, 0
        elif x_select == 2:
            x, y = a1_stage << 18 | b_stage, 0
        else:
            x, y = 0, 0
        z = (0, c_stage, self.p, pcin & bits(48))[z_select]
        w = (0, c_stage, self.p, 0)[w_select]

        # ALU and pattern detector
        width = lane_width(at.lanes, x_select)
        result = alu(alumode, x, y, z, w, width)
        pattern = c_stage if at.pat_source else at.pattern
        detect, bdetect = pattern_match(result, pattern, at.mask)

        if at.preg:
            p_stage, detect_stage, bdetect_stage = self.p, self.detect, self.bdetect
        else:
            p_stage, detect_stage, bdetect_stage = result, detect, bdetect

        west_ctrl = (west.opmode & bits(6) | (west.alumode & bits(3)) << 6
                     | (west.inmode & bits(2)) << 9)
        self._next = dict(
            a1=(west.cea1, west.rsta, a_in),
            a2=(west.cea2, west.rsta, a1_stage),
            b=(west.ceb, west.rstb, b_in),
            c=(west.cec, west.rstc, west.c & bits(48)),
            d=(west.ced, west.rstd, west.d & bits(27)),
            ctrl=(west.cectrl, west.rstctrl, west_ctrl),
            ad=(west.cead, west.rstad, ad_in),
            m=(west.cem, west.rstm, product),
            p=(west.cep, west.rstp, (result, detect, bdetect)),
        )
        acout = a2_stage if at.acout_sel else a1_stage
        return SliceOutputs(p_stage, detect_stage, bdetect_stage,
                            acout, b_stage, p_stage)

    def clock(self, tile_reset):
        for bank, (enable, bank_reset, value) in self._next.items():
            if tile_reset or bank_reset:
                value = (0, 0, 0) if bank == "p" else 0
            elif not enable:
                continue
            if bank == "p":
                self.p, self.detect, self.bdetect = value
            else:
                setattr(self, bank, value)
        self._next = None


# =============================================================================
# Tile
# =============================================================================

@dataclass
class BusCommand:
    valid: int = 0
    op: int = 0
    broadcast: int = 0
    hops: int = 0
    slice: int = 0
    word: int = 0
    strb: int = 0
    data: int = 0


@dataclass
class TileOutputs:
    slices: list
    north_a: int
    north_b: int
    north_p: int
    north_cfg: BusCommand
    south_rdata_valid: int
    south_rdata: int
    south_debug: int
    north_rst_n: int

    @property
    def east_p(self):
        return [outputs.p for outputs in self.slices]


class Tile:
    """Two slices with their attributes, bus stage, read return and debug registers."""

    def __init__(self):
        self.slices = [Slice(), Slice()]
        self.attributes = [Attributes(), Attributes()]
        self.reset_q = 0
        self.reset()

    def reset(self):
        for number in range(2):
            self.slices[number].reset()
            self.attributes[number].reset()
        self.debug = [0, 0]
        self.stage = BusCommand()
        self.read_valid = 0
        self.read_data = 0
        self.countdown_active = 0
        self.countdown = 0

    @property
    def in_reset(self):
        return not self.reset_q

    def north_command(self):
        command = replace(self.stage)
        if not command.broadcast and command.hops == 0:
            command.valid = 0
        if command.hops:
            command.hops -= 1
        if command.op == OP_CAPTURE:
            count = (command.data - 1) & 0xF
            command.data = (command.data & ~0xF) | count
        return command

    def evaluate(self, west, south_a, south_b, south_p):
        lower = self.slices[0].evaluate(west[0], south_a, south_b, south_p,
                                        self.attributes[0])
        upper = self.slices[1].evaluate(west[1], lower.acout, lower.bcout,
                                        lower.pcout, self.attributes[1])
        self._east = [lower.p, upper.p]
        return TileOutputs(
            slices=[lower, upper],
            north_a=upper.acout,
            north_b=upper.bcout,
            north_p=upper.pcout,
            north_cfg=self.north_command(),
            south_rdata_valid=self.read_valid,
            south_rdata=self.read_data,
            south_debug=self.debug[0],
            north_rst_n=self.reset_q,
        )

    def clock(self, south_rst_n, south_cfg, north_rdata_valid, north_rdata,
              north_debug):
        tile_reset = self.in_reset
        for slice_ in self.slices:
            slice_.clock(tile_reset)
        self.reset_q = south_rst_n
        if tile_reset:
            self.reset()
            return

        stage = self.stage
        act = stage.valid and (stage.broadcast or stage.hops == 0)

        # attribute write
        if act and stage.op == OP_WRITE:
            self.attributes[stage.slice].write(stage.word, stage.data,
                                               stage.strb)

        # read return
        if act and stage.op == OP_READ:
            self.read_valid = 1
            self.read_data = self.attributes[stage.slice].read(stage.word)
        else:
            self.read_valid = north_rdata_valid
            self.read_data = north_rdata & bits(32)

        # debug capture and shift
        load = False
        if act and stage.op == OP_CAPTURE:
            count = stage.data & 0xF
            if count == 0:
                load = True
                self.countdown_active = 0
            else:
                self.countdown_active = 1
                self.countdown = count - 1
        elif self.countdown_active:
            if self.countdown == 0:
                load = True
                self.countdown_active = 0
            else:
                self.countdown -= 1
        shift = act and stage.op == OP_SHIFT
        if load and shift:
            raise UnspecifiedOperation("capture and shift at the same edge")
        if load:
            self.debug = list(self._east)
        elif shift:
            self.debug = [self.debug[1], north_debug & bits(48)]

        self.stage = replace(south_cfg)

    def step(self, west, south_a=0, south_b=0, south_p=0, south_rst_n=1,
             south_cfg=None, north_rdata_valid=0, north_rdata=0,
             north_debug=0):
        outputs = self.evaluate(west, south_a, south_b, south_p)
        self.clock(south_rst_n, south_cfg or BusCommand(), north_rdata_valid,
                   north_rdata, north_debug)
        return outputs


# =============================================================================
# Segment
# =============================================================================

@dataclass
class SegmentInputs:
    west: list
    rst_n: int = 1
    south_a: int = 0
    south_b: int = 0
    south_p: int = 0

    @classmethod
    def idle(cls, slices, rst_n=1):
        return cls(west=[SliceInputs() for _ in range(slices)], rst_n=rst_n)


@dataclass
class SegmentOutputs:
    east_p: list
    east_detect: list
    east_bdetect: list
    north_a: int
    north_b: int
    north_p: int


@dataclass
class Response:
    resp: int
    data: int = 0


class Segment:
    """TILES tiles above the control strip; configuration at transaction level."""

    def __init__(self, slices=24):
        if slices % 2 or not 24 <= slices <= 32:
            raise ValueError("SLICES must be even, 24 to 32")
        self.slice_count = slices
        self.tile_count = slices // 2
        self.tiles = [Tile() for _ in range(self.tile_count)]
        self.cycle = 0

        # strip registers, power-up state as after a long reset
        self.reset_q = 0
        self.boundary = 0
        self.bnd_a = 0
        self.bnd_b = 0
        self.bnd_p = 0
        self.bus = BusCommand()
        self.chain_end = 0
        self.drain = self.drain_cycles
        self.south_rdata = (0, 0)

    @property
    def drain_cycles(self):
        return 2 * self.tile_count + 4

    @property
    def in_reset(self):
        return not self.reset_q

    @property
    def idle(self):
        return self.reset_q and self.drain == 0

    def slice_at(self, number):
        return self.tiles[number // 2].slices[number % 2]

    def attributes_of(self, number):
        return self.tiles[number // 2].attributes[number % 2]

    def debug_of(self, number):
        return self.tiles[number // 2].debug[number % 2]

    # -------------------------------------------------------------------------
    # One clk cycle
    # -------------------------------------------------------------------------

    def step(self, inputs, issue=None, strip_write=None, load_chain=False):
        if len(inputs.west) != self.slice_count:
            raise ValueError("one SliceInputs per slice")

        # combinational settle, south to north
        tile_outputs = []
        south = (self.bnd_a, self.bnd_b, self.bnd_p)
        for number, tile in enumerate(self.tiles):
            west = inputs.west[2 * number:2 * number + 2]
            outputs = tile.evaluate(west, *south)
            tile_outputs.append(outputs)
            south = (outputs.north_a, outputs.north_b, outputs.north_p)

        east = [s for outputs in tile_outputs for s in outputs.slices]
        top = tile_outputs[-1]
        result = SegmentOutputs(
            east_p=[s.p for s in east],
            east_detect=[s.detect for s in east],
            east_bdetect=[s.bdetect for s in east],
            north_a=top.north_a,
            north_b=top.north_b,
            north_p=top.north_p,
        )
        self.south_rdata = (tile_outputs[0].south_rdata_valid,
                            tile_outputs[0].south_rdata)

        # tiles
        for number, tile in enumerate(self.tiles):
            if number == 0:
                rst_n, command = self.reset_q, self.bus
            else:
                below = tile_outputs[number - 1]
                rst_n, command = below.north_rst_n, below.north_cfg
            if number + 1 < self.tile_count:
                above = tile_outputs[number + 1]
                north = (above.south_rdata_valid, above.south_rdata,
                         above.south_debug)
            else:
                north = (0, 0, 0)
            tile.clock(rst_n, command, *north)

        # strip
        chain = tile_outputs[0].south_debug if load_chain else None
        self._clock_strip(inputs, issue, strip_write, chain)

        self.cycle += 1
        return result

    def _clock_strip(self, inputs, issue, strip_write, chain):
        strip_reset = self.in_reset
        lower = inputs.west[0]
        banks = (
            ("bnd_a", 0, lower.cea1, lower.rsta, inputs.south_a & bits(30)),
            ("bnd_b", 1, lower.ceb, lower.rstb, inputs.south_b & bits(18)),
            ("bnd_p", 2, lower.cep, lower.rstp, inputs.south_p & bits(48)),
        )
        for name, bit, enable, bank_reset, value in banks:
            free_running = self.boundary >> bit & 1
            if strip_reset or (bank_reset and not free_running):
                setattr(self, name, 0)
            elif enable or free_running:
                setattr(self, name, value)

        self.reset_q = inputs.rst_n
        if strip_reset:
            self.boundary = 0
            self.bus = BusCommand()
            self.chain_end = 0
            self.drain = self.drain_cycles
            return

        if self.drain:
            self.drain -= 1
        if strip_write is not None:
            data, strobes = strip_write
            if strobes & 1:
                self.boundary = data & 7
        if chain is not None:
            self.chain_end = chain
        self.bus = replace(issue) if issue is not None else BusCommand()

    # -------------------------------------------------------------------------
    # Configuration transactions
    # -------------------------------------------------------------------------
    # Each call runs clk cycles until the clk side has finished the access.
    # The cycle counts between the AXI4-Lite port and the bus are this model's
    # own choice; the bus from the strip register north is cycle-exact.

    def _inputs(self, stimulus):
        if stimulus is None:
            return SegmentInputs.idle(self.slice_count)
        return stimulus(self.cycle)

    def _run(self, stimulus, **edge):
        inputs = self._inputs(stimulus)
        return self.step(inputs, **edge)

    def wait_idle(self, stimulus=None):
        for _ in range(WAIT_LIMIT):
            if self.idle:
                return
            self._run(stimulus)
        raise TimeoutError("configuration side never became idle")

    def decode(self, address, write):
        address &= 0xFFC
        if address < 0x400:
            number = address >> 5 & 31
            word = address >> 2 & 7
            if number >= self.slice_count or word >= ATTRIBUTE_WORDS:
                return None
            return ("slice", number, word)
        if address in (ADDRESS_ID, ADDRESS_SIZE, ADDRESS_CHAIN_LO,
                       ADDRESS_CHAIN_HI):
            return None if write else ("strip", address)
        if address in (ADDRESS_DEBUG_CTRL, ADDRESS_BOUNDARY):
            return ("strip", address)
        return None

    def _slice_command(self, op, number, word, data=0, strobes=0):
        return BusCommand(valid=1, op=op, broadcast=0, hops=number // 2,
                          slice=number % 2, word=word, strb=strobes & 0xF,
                          data=data & bits(32))

    def write(self, address, data, strb=0xF, stimulus=None):
        self.wait_idle(stimulus)
        target = self.decode(address, write=True)
        if target is None:
            return Response(SLVERR)

        if target[0] == "slice":
            _, number, word = target
            command = self._slice_command(OP_WRITE, number, word, data, strb)
            self._run(stimulus, issue=command)
            return Response(OKAY)

        register = target[1]
        if register == ADDRESS_BOUNDARY:
            self._run(stimulus, strip_write=(data, strb))
        elif register == ADDRESS_DEBUG_CTRL and strb & 1:
            if data & 1:
                return self._capture(stimulus)
            if data & 2:
                self._shift(stimulus)
        return Response(OKAY)

    def read(self, address, stimulus=None):
        self.wait_idle(stimulus)
        target = self.decode(address, write=False)
        if target is None:
            return Response(SLVERR, 0)

        if target[0] == "slice":
            _, number, word = target
            command = self._slice_command(OP_READ, number, word)
            self._run(stimulus, issue=command)
            for _ in range(WAIT_LIMIT):
                if self.in_reset:
                    return Response(SLVERR, 0)
                self._run(stimulus)
                valid, data = self.south_rdata
                if valid:
                    return Response(OKAY, data)
            raise TimeoutError("no read data from the bus")

        register = target[1]
        self._run(stimulus)
        value = {
            ADDRESS_ID: ID_VALUE,
            ADDRESS_SIZE: self.slice_count | self.tile_count << 8,
            ADDRESS_DEBUG_CTRL: 0,
            ADDRESS_BOUNDARY: self.boundary,
            ADDRESS_CHAIN_LO: self.chain_end & bits(32),
            ADDRESS_CHAIN_HI: self.chain_end >> 32,
        }[register]
        return Response(OKAY, value)

    def _capture(self, stimulus):
        command = BusCommand(valid=1, op=OP_CAPTURE, broadcast=1,
                             data=self.tile_count - 1)
        self._run(stimulus, issue=command)
        for _ in range(self.tile_count + 2):
            if self.in_reset:
                return Response(SLVERR)
            self._run(stimulus)
        return Response(OKAY)

    def _shift(self, stimulus):
        # Hold the transaction until tile 0 has shifted, so that a following
        # shift cannot load the chain end with the same value twice.
        command = BusCommand(valid=1, op=OP_SHIFT, broadcast=1)
        self._run(stimulus, issue=command, load_chain=True)
        for _ in range(2):
            self._run(stimulus)

    def chain_value(self, stimulus=None):
        low = self.read(ADDRESS_CHAIN_LO, stimulus)
        high = self.read(ADDRESS_CHAIN_HI, stimulus)
        return high.data << 32 | low.data
