# ===========================================================================
# pbuf_model.py -- cycle-exact port model of pbuf
# ===========================================================================

from collections import deque

PORTS           = 4
CLASSES         = 6
HALF_CELLS      = 512
OVF_CELLS       = 64
EGRESS_CREDITS  = 16
RD_LATENCY      = 4
CORE_RST_CYCLES = 2
REG_RST_CYCLES  = 2
THRESHOLD_RESET = 2047
THRESHOLD_BITS  = 11
BLOCK_ID        = 0x50425546

OVERFLOW = 2

OKAY   = 0
SLVERR = 2

COUNTER_MASK = 0xFFFFFFFF

INPUTS = ("core_rst_n", "reg_rst_n", "reg_edge",
          "wr_valid", "wr_port", "wr_class", "wr_sop", "wr_eop", "wr_data",
          "eg_credit",
          "awvalid", "awaddr", "wvalid", "wdata", "wstrb", "bready",
          "arvalid", "araddr", "rready")

OUTPUTS = ("wr_credit",
           "rd_valid", "rd_port", "rd_class", "rd_sop", "rd_eop", "rd_data",
           "awready", "wready", "bvalid", "bresp",
           "arready", "rvalid", "rdata", "rresp")

CORE_OUTPUTS = OUTPUTS[:7]
REG_OUTPUTS  = OUTPUTS[7:]


class ModelError(Exception):
    pass


class Cell:
    __slots__ = ("store", "port", "klass", "data", "eop", "starts", "direct", "written", "link")

    def __init__(self, store, port, klass, data, eop, starts, direct):
        self.store   = store
        self.port    = port
        self.klass   = klass
        self.data    = data
        self.eop     = eop
        self.starts  = starts
        self.direct  = direct
        self.written = None
        self.link    = None


class Queue:
    """One queue: its cells in order, and the queue table's registers.

    The registers (head, successor, their start flags and the pending head)
    follow the specification's definition, and the cells list checks them.
    """
    __slots__ = ("cells", "open", "dropping", "last_eop",
                 "head", "head_sop", "successor", "successor_sop", "pending")

    def __init__(self, stale=None):
        self.cells    = deque()
        self.open     = False
        self.dropping = False
        self.last_eop = False
        self.pending  = None

        # head and successor take no reset
        if stale is None:
            self.head          = None
            self.head_sop      = None
            self.successor     = None
            self.successor_sop = None
        else:
            self.head          = stale.head
            self.head_sop      = stale.head_sop
            self.successor     = stale.successor
            self.successor_sop = stale.successor_sop


class PbufModel:
    """Ports of pbuf, one step per core_clk cycle.

    With history "reset" both reset pins are taken as low before the first
    step, as after a power-up reset. With history "unknown" nothing is known
    until each internal reset has cleared its domain, and the outputs of an
    unknown domain are returned as None.
    """

    def __init__(self, history="reset", classes=CLASSES):
        self.classes     = classes
        self.queue_count = PORTS * classes
        if history not in ("reset", "unknown"):
            raise ValueError("history must be 'reset' or 'unknown'")
        self.cycle = 0
        self.rd_data_known = False
        self.rd_data = None

        known_pin = 0 if history == "reset" else None
        self.core_pins = deque([known_pin] * CORE_RST_CYCLES)
        self.reg_pins  = deque([known_pin] * REG_RST_CYCLES)

        self.core_known = False
        self.reg_known  = False
        self.thresholds = [None] * self.queue_count
        self._read_sample = None
        self._read_sample_due = False
        if history == "reset":
            self._core_clear()
            self._reg_clear()

    # -----------------------------------------------------------------------
    # Reset state
    # -----------------------------------------------------------------------

    def _core_clear(self):
        self.core_known = True
        self.phase      = 0
        self.turn       = 0
        self.input_reg  = None
        self.a2_cell    = None
        self.hold_cell  = None
        self.free       = [HALF_CELLS, HALF_CELLS, OVF_CELLS]
        self.release    = [None, None]
        old = getattr(self, "queues", None)
        self.queues     = [Queue(old[index] if old else None) for index in range(self.queue_count)]
        self.refill     = None
        self.last_port  = None
        self.pointer    = 0
        self.egress     = [EGRESS_CREDITS] * PORTS
        self.eg_pulse   = [0] * PORTS
        self.read_pipe  = [None, None, None]
        self.owed       = 0
        self.wr_credit  = 0
        self.rd_valid   = 0
        self.rd_port    = 0
        self.rd_class   = 0
        self.rd_sop     = 0
        self.rd_eop     = 0

        self.err_class    = 0
        self.err_space    = 0
        self.err_sequence = 0
        self.err_egress   = 0
        self.arrivals     = [0] * self.queue_count
        self.drops        = [0] * self.queue_count
        self.departures   = [0] * self.queue_count

    def _reg_clear(self):
        self.reg_known  = True
        self.thresholds = [THRESHOLD_RESET] * self.queue_count
        self.awready = 0
        self.wready  = 0
        self.bvalid  = 0
        self.bresp   = 0
        self.arready = 0
        self.rvalid  = 0
        self.rdata   = 0
        self.rresp   = 0
        self.aw_taken = False
        self.w_taken  = False
        self.ar_taken = False
        self.write_addr = 0
        self.write_data = 0
        self.write_strb = 0
        self.read_addr  = 0
        self._read_sample = None
        self._read_sample_due = False

    # -----------------------------------------------------------------------
    # One core cycle
    # -----------------------------------------------------------------------

    def step(self, inputs):
        outputs = self.outputs()

        core_reset = self._internal_reset(self.core_pins)
        self.core_pins.popleft()
        self.core_pins.append(inputs["core_rst_n"])

        # core-domain register sample of a read accepted at the last reg edge
        if self._read_sample_due:
            self._read_sample = self._sample_core_register(self.read_addr, core_reset)
            self._read_sample_due = False

        if inputs["reg_edge"]:
            reg_reset = self._internal_reset(self.reg_pins)
            self.reg_pins.popleft()
            self.reg_pins.append(inputs["reg_rst_n"])
        else:
            reg_reset = False

        # core edge reads the configuration registers before the reg edge
        # that ends the same cycle, so a new threshold applies a cycle later
        self._core_edge(inputs, core_reset)
        if inputs["reg_edge"]:
            self._reg_edge(inputs, reg_reset)

        self.cycle += 1
        return outputs

    @staticmethod
    def _internal_reset(pins):
        oldest = pins[0]
        if oldest is None:
            return None
        return oldest == 0

    def outputs(self):
        result = {}
        if self.core_known:
            result["wr_credit"] = self.wr_credit
            result["rd_valid"]  = self.rd_valid
            result["rd_port"]   = self.rd_port
            result["rd_class"]  = self.rd_class
            result["rd_sop"]    = self.rd_sop
            result["rd_eop"]    = self.rd_eop
            result["rd_data"]   = self.rd_data if self.rd_data_known else None
        else:
            for name in CORE_OUTPUTS:
                result[name] = None
        if self.reg_known:
            result["awready"] = self.awready
            result["wready"]  = self.wready
            result["bvalid"]  = self.bvalid
            result["bresp"]   = self.bresp
            result["arready"] = self.arready
            result["rvalid"]  = self.rvalid
            result["rdata"]   = self.rdata
            result["rresp"]   = self.rresp
        else:
            for name in REG_OUTPUTS:
                result[name] = None
        return result

    # -----------------------------------------------------------------------
    # Core domain
    # -----------------------------------------------------------------------

    def _core_edge(self, inputs, reset):
        if reset is None:
            self.core_known = False
            return
        if reset:
            self._core_clear()
            return
        if not self.core_known:
            return

        space = min(self.free[0], self.free[1]) + self.free[OVERFLOW]
        a1_valid = self.input_reg is not None

        self._write_cells()
        self._check_successors()
        updates = self._table_stages()
        pick = self._select()
        if pick is not None:
            picked_queue, read = self._take(pick)
        else:
            picked_queue, read = None, None
        allocated = self._arrive(picked_queue, updates)
        if not self.core_known:
            return
        self._table_edge(updates)

        # egress credits
        for port in range(PORTS):
            used = 1 if read is not None and read[0] == port else 0
            value = self.egress[port] - used + self.eg_pulse[port]
            if value > EGRESS_CREDITS:
                value = EGRESS_CREDITS
                self.err_egress = (self.err_egress + 1) & COUNTER_MASK
            if value < 0:
                raise ModelError("step %d: egress credit of port %d below zero" % (self.cycle, port))
            self.egress[port] = value
        pulses = inputs["eg_credit"]
        self.eg_pulse = [(pulses >> port) & 1 for port in range(PORTS)]

        # free counts
        returned = self.release[1]
        self.release = [read[5] if read is not None else None, self.release[0]]
        if returned is not None:
            self.free[returned] += 1
        if allocated is not None:
            self.free[allocated] -= 1
        for store in (0, 1, OVERFLOW):
            limit = OVF_CELLS if store == OVERFLOW else HALF_CELLS
            if not 0 <= self.free[store] <= limit:
                raise ModelError("step %d: free count of store %d is %d" % (self.cycle, store, self.free[store]))

        # read pipeline to the port
        leaving = self.read_pipe[2]
        self.read_pipe = [read, self.read_pipe[0], self.read_pipe[1]]
        if leaving is not None:
            self.rd_valid = 1
            self.rd_port  = leaving[0]
            self.rd_class = leaving[1]
            self.rd_sop   = leaving[2]
            self.rd_eop   = leaving[3]
            self.rd_data  = leaving[4]
            self.rd_data_known = True
        else:
            self.rd_valid = 0

        # pointer and last port
        if read is not None:
            self.last_port = read[0]
            self.pointer = (read[0] + 1) % PORTS
        else:
            self.last_port = None

        # credit return
        credit = 1 if self.owed < space else 0
        self.owed = max(0, self.owed + credit - (1 if a1_valid else 0))
        self.wr_credit = credit

        # input register
        if inputs["wr_valid"]:
            self.input_reg = (inputs["wr_port"], inputs["wr_class"],
                              inputs["wr_sop"], inputs["wr_eop"], inputs["wr_data"])
        else:
            self.input_reg = None

        self.phase ^= 1

    def _write_cells(self):
        # A2 and hold stage
        written = []
        if self.hold_cell is not None:
            if self.hold_cell.store != self.phase:
                raise ModelError("step %d: held cell not in its write phase" % self.cycle)
            self.hold_cell.written = self.cycle
            written.append(self.hold_cell.store)
            self.hold_cell = None
        if self.a2_cell is not None:
            cell = self.a2_cell
            if cell.store == OVERFLOW or cell.store == self.phase:
                cell.written = self.cycle
                if cell.store in written:
                    raise ModelError("step %d: two writes to store %d" % (self.cycle, cell.store))
                written.append(cell.store)
            else:
                self.hold_cell = cell
            self.a2_cell = None

        # a store is never read and written in one cycle
        reading = self.read_pipe[0]
        if reading is not None and reading[5] in written:
            raise ModelError("step %d: store %d read and written" % (self.cycle, reading[5]))

    def _eligible(self, queue_index, port, overflow_free):
        queue = self.queues[queue_index]
        if not queue.cells:
            return False

        # a queue picked in P-1 is excluded by its port
        if self.last_port is not None and port == self.last_port:
            return False
        head = queue.head
        if head is not queue.cells[0]:
            raise ModelError("step %d: head register of queue %d is not its first cell" % (self.cycle, queue_index))
        if head.store == OVERFLOW:
            if not overflow_free:
                return False
        elif head.store != self.phase:
            return False
        if self.egress[port] + self.eg_pulse[port] == 0:
            return False
        return True

    def _select(self):
        overflow_free = not (self.input_reg is not None and self.free[self.turn] == 0)
        for klass in range(self.classes - 1, -1, -1):
            for offset in range(PORTS):
                port = (self.pointer + offset) % PORTS
                queue_index = port * self.classes + klass
                if self._eligible(queue_index, port, overflow_free):
                    return queue_index
        return None

    def _take(self, queue_index):
        queue = self.queues[queue_index]
        held = len(queue.cells)
        cell = queue.cells.popleft()
        if cell.written is None or cell.written > self.cycle:
            raise ModelError("step %d: queue %d picked before its data is written" % (self.cycle, queue_index))

        # A cell that became the head directly carries its own start flag.
        # The flags leave from the registers in R1 and are checked there.
        sop = int(cell.starts) if cell.direct else int(queue.last_eop)
        eop = 1 if cell.eop else 0
        queue.last_eop = bool(eop)
        self.departures[queue_index] = (self.departures[queue_index] + 1) & COUNTER_MASK
        pick = {"queue": queue_index, "held": held, "cell": cell, "tail_eop": eop, "sop": sop, "eop": eop}
        return queue_index, [cell.port, cell.klass, sop, eop, cell.data, cell.store, pick]

    def _arrive(self, picked_queue, updates):
        if self.input_reg is None:
            return None
        port, klass, sop, eop, data = self.input_reg
        if klass >= self.classes:
            self.err_class = (self.err_class + 1) & COUNTER_MASK
            return None

        queue_index = port * self.classes + klass
        queue = self.queues[queue_index]
        held_at_start = len(queue.cells) + (1 if picked_queue == queue_index else 0)
        empty_after_pick = not queue.cells

        if sop:
            if queue.cells:
                queue.cells[-1].eop = True
            threshold = self.thresholds[queue_index]
            if threshold is None:
                self.core_known = False
                return None
            admitted = held_at_start < threshold
            queue.open = not eop
            queue.dropping = (not admitted) and not eop
            if not admitted:
                self.drops[queue_index] = (self.drops[queue_index] + 1) & COUNTER_MASK
                return None
        elif not queue.open:
            self.err_sequence = (self.err_sequence + 1) & COUNTER_MASK
            return None
        elif queue.dropping:
            self.drops[queue_index] = (self.drops[queue_index] + 1) & COUNTER_MASK
            if eop:
                queue.open = False
                queue.dropping = False
            return None
        elif eop:
            queue.open = False
            queue.dropping = False

        # destination by turn bit and registered free counts
        if self.free[self.turn] != 0:
            store = self.turn
        elif self.free[OVERFLOW] != 0:
            store = OVERFLOW
        else:
            self.err_space = (self.err_space + 1) & COUNTER_MASK
            return None

        cell = Cell(store, port, klass, data, bool(eop), bool(sop), empty_after_pick)
        self._link(queue_index, queue, cell, held_at_start, updates)
        queue.cells.append(cell)
        self.arrivals[queue_index] = (self.arrivals[queue_index] + 1) & COUNTER_MASK
        self.turn ^= 1
        self.a2_cell = cell
        return store

    # -----------------------------------------------------------------------
    # Queue table and successor prefetch
    # -----------------------------------------------------------------------

    def _table_stages(self):
        """R1 and R2 of the picks of the last two cycles, from the registers
        at the start of this cycle. Returns the register writes of the edge."""
        updates = {"head": {}, "successor": {}, "links": []}

        # R2: the link entry read in R1 refills the successor
        if self.refill is not None:
            queue_index, entry, _ = self.refill
            updates["successor"][queue_index] = entry
        self.refill = None

        # R1: flags of the picked cell, head move and link read
        reading = self.read_pipe[0]
        if reading is None:
            return updates
        pick = reading[6]
        queue_index = pick["queue"]
        queue = self.queues[queue_index]
        if queue.head is not pick["cell"]:
            raise ModelError("step %d: R1 of queue %d reads a cell that is not its head register" % (self.cycle, queue_index))
        sop = int(queue.head_sop)
        if pick["held"] == 1:
            eop = pick["tail_eop"]
            if queue.pending is not None:
                updates["head"][queue_index] = (queue.pending, queue.pending.starts)
                queue.pending = None
        else:
            eop = int(queue.successor_sop)
            if not queue.cells or queue.successor is not queue.cells[0]:
                raise ModelError("step %d: successor register of queue %d is not its next head" % (self.cycle, queue_index))
            updates["head"][queue_index] = (queue.successor, queue.successor_sop)
            if len(queue.cells) >= 2:
                entry = queue.successor.link
                if entry is None:
                    raise ModelError("step %d: link entry of the new head of queue %d read before it is written" % (self.cycle, queue_index))
                self.refill = (queue_index, entry, queue.successor)
        if (sop, eop) != (pick["sop"], pick["eop"]):
            raise ModelError("step %d: flags of queue %d from the queue table are %d/%d, its cells give %d/%d"
                             % (self.cycle, queue_index, sop, eop, pick["sop"], pick["eop"]))
        reading[2] = sop
        reading[3] = eop
        return updates

    def _link(self, queue_index, queue, cell, held_at_start, updates):
        """Link entry, bypass and head of a stored arrival in A1."""
        if held_at_start >= 1:
            tail = queue.cells[-1] if queue.cells else None
            if tail is None:
                # the pick of this cycle took the old tail, whose entry is never read
                entry = (cell, True)
            else:
                entry = (cell, bool(tail.eop))
                updates["links"].append((tail, entry))
                if self.refill is not None and self.refill[2] is tail:
                    raise ModelError("step %d: link entry of queue %d read and written on one edge" % (self.cycle, queue_index))
            if held_at_start == 1:
                if queue_index in updates["successor"]:
                    raise ModelError("step %d: refill and bypass of queue %d in one cycle" % (self.cycle, queue_index))
                updates["successor"][queue_index] = entry
        if not queue.cells:
            if queue_index in updates["head"]:
                raise ModelError("step %d: two head writes to queue %d" % (self.cycle, queue_index))
            if held_at_start == 0:
                updates["head"][queue_index] = (cell, cell.starts)
            else:
                queue.pending = cell

    def _table_edge(self, updates):
        for tail, entry in updates["links"]:
            tail.link = entry
        for queue_index, (head, sop) in updates["head"].items():
            self.queues[queue_index].head = head
            self.queues[queue_index].head_sop = bool(sop)
        for queue_index, (successor, sop) in updates["successor"].items():
            self.queues[queue_index].successor = successor
            self.queues[queue_index].successor_sop = bool(sop)

    def _check_successors(self):
        # valid with two cells or more, except in R1 and R2 of its queue's pick
        busy = set()
        for stage in self.read_pipe[:2]:
            if stage is not None:
                busy.add(stage[6]["queue"])
        for queue_index, queue in enumerate(self.queues):
            if len(queue.cells) >= 2 and queue_index not in busy:
                if queue.successor is not queue.cells[1]:
                    raise ModelError("step %d: successor register of queue %d is not its second cell" % (self.cycle, queue_index))
                if queue.successor_sop != queue.cells[0].eop:
                    raise ModelError("step %d: successor start flag of queue %d is not its head's end flag" % (self.cycle, queue_index))

    # -----------------------------------------------------------------------
    # Register domain
    # -----------------------------------------------------------------------

    def _sample_core_register(self, address, core_reset):
        offset = address & 0xFFC
        if not _is_core_register(offset, self.queue_count):
            return None
        if core_reset is None or not self.core_known:
            return (None, None)
        if core_reset:
            return (0, SLVERR)
        return (self._core_register(offset), OKAY)

    def _core_register(self, offset):
        fixed = {
            0x010: self.err_class,
            0x014: self.err_space,
            0x018: self.err_sequence,
            0x01C: self.err_egress,
            0x020: self.free[0],
            0x024: self.free[1],
            0x028: self.free[OVERFLOW],
        }
        if offset in fixed:
            return fixed[offset]
        queue_index = (offset & 0xFF) >> 2
        base = offset & 0xF00
        if base == 0x200:
            return len(self.queues[queue_index].cells) & 0x7FF
        if base == 0x300:
            return self.arrivals[queue_index]
        if base == 0x400:
            return self.drops[queue_index]
        if base == 0x500:
            return self.departures[queue_index]
        raise ModelError("no core register at 0x%03x" % offset)

    def _read_value(self, address):
        offset = address & 0xFFC
        if _is_core_register(offset, self.queue_count):
            if self._read_sample is None:
                raise ModelError("core register read without a sample")
            return self._read_sample
        if offset == 0x000:
            return (BLOCK_ID, OKAY)
        if offset == 0x004:
            return ((EGRESS_CREDITS << 8) | self.classes, OKAY)
        if _threshold_index(offset, self.queue_count) is not None:
            return (self.thresholds[_threshold_index(offset, self.queue_count)], OKAY)
        return (0, SLVERR)

    def _reg_edge(self, inputs, reset):
        if reset is None:
            self.reg_known = False
            return
        if reset:
            self._reg_clear()
            return
        if not self.reg_known:
            return

        # read channel
        if self.rvalid:
            if inputs["rready"]:
                self.rvalid = 0
                self.ar_taken = False
        elif self.ar_taken:
            self.rdata, self.rresp = self._read_value(self.read_addr)
            self.rvalid = 1
        elif inputs["arvalid"] and self.arready:
            self.ar_taken = True
            self.read_addr = inputs["araddr"]
            self._read_sample_due = _is_core_register(self.read_addr & 0xFFC, self.queue_count)

        # write channel
        if self.bvalid:
            if inputs["bready"]:
                self.bvalid = 0
                self.aw_taken = False
                self.w_taken = False
        elif self.aw_taken and self.w_taken:
            self.bresp = self._write(self.write_addr, self.write_data, self.write_strb)
            self.bvalid = 1
        else:
            if inputs["awvalid"] and self.awready:
                self.aw_taken = True
                self.write_addr = inputs["awaddr"]
            if inputs["wvalid"] and self.wready:
                self.w_taken = True
                self.write_data = inputs["wdata"]
                self.write_strb = inputs["wstrb"]

        self.arready = 0 if self.ar_taken else 1
        self.awready = 0 if self.aw_taken else 1
        self.wready  = 0 if self.w_taken else 1

    def _write(self, address, data, strobe):
        queue_index = _threshold_index(address & 0xFFC, self.queue_count)
        if queue_index is None:
            return SLVERR
        value = self.thresholds[queue_index]
        if strobe & 1:
            value = (value & ~0xFF) | (data & 0xFF)
        if strobe & 2:
            value = (value & 0xFF) | (data & 0x700)
        self.thresholds[queue_index] = value & ((1 << THRESHOLD_BITS) - 1)
        return OKAY


def _threshold_index(offset, queues):
    if 0x100 <= offset < 0x100 + 4 * queues:
        return (offset - 0x100) >> 2
    return None


def _is_core_register(offset, queues):
    if 0x010 <= offset <= 0x028:
        return True
    for base in (0x200, 0x300, 0x400, 0x500):
        if base <= offset < base + 4 * queues:
            return True
    return False
