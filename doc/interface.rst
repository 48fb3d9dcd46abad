Katoomba-WRE interface
======================

Katoomba-WRE recomputes the combinational nets of an emulated design from captured register and memory values.
Each net value is a 32-bit vector that covers 32 consecutive emulated cycles. This document gives everything that is
visible at the ports of ``wre_top`` and ``wre_tile``: the formats, the register map, the stream framing, the timing
that a program must respect, the resets, and the outcome wherever two requests can meet on one address or resource.
All times are in cycles of ``clk`` unless another clock is named.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``LANES``
     - 4
     - lanes in every tile (package ``wre_pkg``); 2 and 4 are the supported values
   * - ``TILES``
     - 8
     - tiles in the top
   * - ``SLOTS``
     - 32
     - window entries in a tile, 32 bits each
   * - ``BANKS``
     - 32
     - vector banks, 128 words of 64 bits, four home banks a tile
   * - ``PROGRAM_WORDS``
     - 256
     - instruction words a tile's bank holds, 256 bits each

``LANES`` = 3 is not supported. A word always carries four instructions, so three lanes would issue three slots and
then one, at the two-lane rate, with the area of three lanes.

Vector address
--------------

A vector address has 13 bits, {tile[2:0], word[6:0], bank[1:0], half}. Tile ``t`` owns banks ``4t`` to ``4t+3``.
Bank word ``w`` of home bank ``k`` of tile ``t`` holds two vectors: half 0 in bits 31:0 and half 1 in bits 63:32.
A word address is the vector address without its half bit, {tile, word, bank} (12 bits).

Instruction format
------------------

An instruction word has 256 bits and holds four 64-bit slots; slot ``i`` occupies bits ``64i+63`` to ``64i``.
Slot 0 issues on lane 0, slot 1 on lane 1, and so on. With ``LANES`` = 2 slots 0 and 1 issue in the word's first cycle
and slots 2 and 3 in the next.

.. list-table:: Slot fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - ``op``
     - 0 NOP, 1 EVAL, 2 reserved (acts as NOP), 3 END (read in slot 0 only; elsewhere it acts as NOP)
   * - 61
     - ``level_start``
     - read in slot 0 only: the word opens a new level and waits for the level barrier
   * - 60:59
     - ``res_bank``
     - home bank of the result
   * - 58:52
     - ``res_word``
     - bank word of the result
   * - 51
     - ``res_half``
     - half of the bank word
   * - 50
     - ``res_write``
     - write the result to its home bank as well as to the window
   * - 49:45
     - ``res_slot``
     - window slot of the result
   * - 44:40
     - ``opd_d``
     - window slot of operand d
   * - 39:35
     - ``opd_c``
     - window slot of operand c
   * - 34:30
     - ``opd_b``
     - window slot of operand b
   * - 29:25
     - ``opd_a``
     - window slot of operand a
   * - 24:16
     - fetch part
     - slots 0, 1 and 2: nine bits each of the word's fetch field; slot 3: reserved, write 0
   * - 15:0
     - ``truth``
     - truth table: result bit ``j`` = ``truth[{d[j], c[j], b[j], a[j]}]`` for ``j`` = 0 to 31

Fields other than ``op`` are ignored in a NOP or END slot, except ``level_start`` in slot 0, which counts in a NOP
slot too (an all-NOP level-start word has slot 0 a NOP with ``level_start`` set). END takes precedence over
``level_start``.

The fetch field has 27 bits, ``F = {slot2[24:16], slot1[24:16], slot0[24:16]}``, so ``F[8:0]`` comes from slot 0.

.. list-table:: Fetch field
   :header-rows: 1

   * - Bits of F
     - Field
     - Meaning
   * - 0
     - ``fetch_valid``
     - the word fetches one bank word into the window
   * - 12:1
     - ``fetch_addr``
     - word address {tile[2:0] (12:10), word[6:0] (9:3), bank[1:0] (2:1)}
   * - 17:13
     - ``fetch_low_slot``
     - window slot that takes half 0
   * - 22:18
     - ``fetch_high_slot``
     - window slot that takes half 1
   * - 23
     - ``fetch_low_enable``
     - write half 0
   * - 24
     - ``fetch_high_enable``
     - write half 1
   * - 26:25
     - reserved
     - write 0

The fetch field is read in every word, END words excepted.

Tile
----

Ports
~~~~~

Every port lies on the tile's south edge. Every output comes from a register. Every input reaches a register of the
tile's first stage through shallow logic: ``ins_word`` is decoded into the D registers, ``ins_valid`` qualifies the R
stage, and ``opd_word`` is written into the window.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``scan_clk``
     - in
     - 1
     - shift clock, selected by ``test_mode``
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous to ``clk``, driven by a register in the top
   * - ``clk_en``
     - in
     - 1
     - enable of the root clock gate
   * - ``ins_valid``
     - in
     - 1
     - the word that ``ins_word`` held in the previous cycle issues in this cycle
   * - ``ins_word``
     - in
     - 256
     - the next instruction word, decoded in every cycle
   * - ``opd_valid``
     - in
     - 1
     - a fetched bank word arrives in this cycle
   * - ``opd_word``
     - in
     - 64
     - the fetched bank word
   * - ``res_we``
     - out
     - 4
     - write enable of home-bank port ``k`` (bit ``k``)
   * - ``res_addr``
     - out
     - 28
     - bank word of port ``k`` in bits ``7k+6`` to ``7k``
   * - ``res_half``
     - out
     - 4
     - half written by port ``k``
   * - ``res_data``
     - out
     - 128
     - vector of port ``k`` in bits ``32k+31`` to ``32k``
   * - ``err``
     - out
     - 1
     - high for one cycle for each cycle in which a conflict was found
   * - ``test_mode``
     - in
     - 1
     - selects ``scan_clk`` as the tile's clock
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, and test enable of the root clock gate
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs (held at 0 until the chains are stitched)

Clocking
~~~~~~~~

The tile's clock is ``test_mode ? scan_clk : clk``, through one clock gate whose enable is ``clk_en`` or
``!rst_n`` and whose test enable is ``scan_en``. Every register of the tile is behind that gate. The gate is open
while ``rst_n`` is low, so the tile's synchronous resets act. While the gate is closed the tile holds its state.

Pipeline
~~~~~~~~

Cycle ``c`` is the cycle in which ``ins_valid`` is high at the tile port. The top presents the word on ``ins_word``
in cycle ``c-1`` and may change ``ins_word`` in cycle ``c``. The tile decodes ``ins_word`` into its D registers in every
cycle, whether or not the word will issue, and ``ins_valid`` decides in the next cycle whether the decoded word enters
the pipeline. This leaves the top a single register a tile for the next word, which it also uses for its own issue
decisions.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - D
     - c-1
     - decode every slot of ``ins_word``; register read selects, truth tables, result controls and the fetch field
   * - R
     - c
     - ``ins_valid`` high: read four operands a lane from the window into operand registers
   * - E
     - c+1
     - evaluate the truth table on all 32 bits into the result register
   * - W
     - c+2
     - write the window (new value visible from c+3) and load the home-bank port registers (``res_*`` high in c+3)
   * - fetch write
     - c+3
     - ``opd_valid`` and ``opd_word`` arrive for a word that fetches, and the fetched halves are written into the window
       at the end of the cycle (new value visible from c+4)

With ``LANES`` = 2 the top keeps ``ins_word`` stable in ``c-1`` and ``c``; slots 0 and 1 issue in ``c`` and slots 2 and
3 in ``c+1``, each a cycle later through every stage.

A result issued in cycle ``n`` can be read by an instruction issued in cycle ``n+3`` or later, on any lane of the tile.
A fetched half can be read by an instruction issued in cycle ``c+4`` or later. Instructions issued between a word and
the cycle from which its new value is visible must not read the slot it writes: the value they read is not defined.
The top issues a tile's words one a cycle when nothing waits, so at ``LANES`` = 4 these distances count in words.

The tile writes ``opd_word`` into the window in the cycle in which its own delayed copy of ``fetch_valid`` is high,
into the slots and halves that the fetch field names. ``opd_valid`` is only checked against that copy: ``opd_valid``
without the copy, or the copy without ``opd_valid``, is a conflict and raises ``err``, and in the second case the
named slots hold an undefined value. ``opd_valid`` takes no part in the window write, because it arrives late in the
cycle and the write enables reach a thousand window bits.

Window writes and conflicts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window has ``LANES`` + 2 write ports, numbered from lane 0 (port 0) to lane ``LANES``-1, then the fetch's low half
(port ``LANES``) and high half (port ``LANES``+1). When two ports write one slot in one cycle the higher port wins and
``err`` is raised. The home-bank ports are steered from the lanes: lane results with ``res_write`` go to port
``res_bank``. When two lanes write one home bank in one cycle the higher lane wins and ``err`` is raised. A lane that
writes a slot also writes its home bank in the same W cycle when ``res_write`` is set.

``err`` rises in ``c+3`` for a slot or bank conflict among the lanes of the word issued in ``c``, in ``c+4`` for a
conflict between that word's fetched halves and the lanes of the next word, and in ``c+5`` for a fetch mismatch
found in ``c+3``.
While ``res_we[k]`` is low, ``res_addr``, ``res_half`` and ``res_data`` of port ``k`` hold their last values and carry
no meaning.

Reset
~~~~~

``rst_n`` low for one gated clock edge clears every valid bit of the pipeline, ``res_we`` and ``err``. Window contents
and data registers are not reset. ``rst_n`` must stay low for at least 4 ``clk`` cycles; the top holds it far longer.

Top
---

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.4 GHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous
   * - ``ld_valid``, ``ld_data``, ``ld_last``
     - in
     - 1, 256, 1
     - ``clk``
     - load stream from the trace-memory controller
   * - ``ld_ready``
     - out
     - 1
     - ``clk``
     - the engine takes the beat on a rising edge where ``ld_valid`` and ``ld_ready`` are high
   * - ``wf_valid``, ``wf_data``, ``wf_last``
     - out
     - 1, 256, 1
     - ``clk``
     - waveform stream to the host DMA
   * - ``wf_ready``
     - in
     - 1
     - ``clk``
     - the host takes the beat on a rising edge where ``wf_valid`` and ``wf_ready`` are high
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     -
     - AHB-Lite reset, active low, asynchronous
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 3, 4, 1, 32, 1
     - ``hclk``
     - AHB-Lite slave inputs (``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``,
       ``hmastlock``, ``hwdata``, ``hready``)
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - 1
     - ``hclk``
     - interrupt, active high, level
   * - ``scan_clk_g0`` to ``scan_clk_g4``
     - in
     - 1
     -
     - shift clocks of the five shift groups
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - test controls; both low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36, 36
     - group clocks
     - scan chains; chains ``4t`` to ``4t+3`` run through tile ``t`` (shift group ``t/2``), chains 32 to 35
       through the top's own logic (group 4); ``scan_out`` is held at 0 until the chains are stitched

Every stream port is a valid/ready interface: once ``wf_valid`` is high, it stays high and ``wf_data`` and
``wf_last`` stay stable until the beat is taken, unless a reset intervenes. ``ld_ready`` may fall without a beat
being taken. Every output is driven from a register, except ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata``,
which follow the AHB unit's registers through a select.

Jobs
~~~~

The host loads programs and vectors over the load stream, writes the job's readback descriptors and sets START.
A job then runs two phases in order.

1. Evaluation. Every tile's program runs from word 0 until every tile has reached its END word, the pipelines have
   drained and every bank write has retired. A job whose ``EVAL_ENABLE`` is 0 skips this phase.
2. Readback. The descriptors are read in order and their bank words leave on the waveform stream as one packet.

The job then ends: ``JOB_DONE`` is set in ``IRQ_STATUS`` and the job's status and figures are in the status registers.
While a job runs, ``ld_ready`` is low. A second START, or a BIST start, while a job runs gets an ERROR response.

Evaluation
~~~~~~~~~~

The scheduler keeps one program counter a tile. It hands a tile one word every cycle when ``LANES`` = 4 (every
second cycle when ``LANES`` = 2) unless the word waits:

- A word whose slot 0 has ``level_start`` set waits for the level barrier. The first level of a job opens at once.
  A later level opens when every tile has reached its next level-start word or its END word, and every word issued
  before has retired: its bank writes are in the banks and its fetches have landed. The level-start word then reaches
  the tiles no earlier than 6 cycles after the last word of the previous level, on every tile.
- A word that fetches waits for its bank. Each bank gives one read a cycle. When several tiles fetch from one bank
  in one cycle, the tile whose fetches were granted least recently wins: at START the lower tile number comes first,
  and in every cycle each tile whose fetch is granted moves below every tile whose fetch is not, while tiles granted
  in the same cycle keep their order. Each tile that loses holds its whole stream for that cycle, so its words keep
  their order. With eight tiles no word waits more than 7 cycles for its bank.
- END stops the tile. The END word itself is not issued to the tile.

When every tile waits at the barrier and at least one is at END while another is at a level-start word, the job sets
``ERR_LEVELS``, issues nothing more, lets the words in flight retire, and goes on to readback. The first level is
opened by the same rule with nothing to drain, so a tile whose word 0 is END, against tiles that have a level, also
sets ``ERR_LEVELS``. A tile whose program
counter would pass word 255 stops as at END and sets ``ERR_PROGRAM``. A tile that reports ``err`` sets
``ERR_CONFLICT``. These flags belong to the job: START clears them.

A tile's ``clk_en`` is high from the job's start until the job's evaluation phase ends, so its root clock gate is
closed while the engine is idle, loads or reads back.

``EVAL_CYCLES`` counts the cycles from the first EVAL slot issued in the job to the last one, both included, on any
tile. It reads 0 after a job that issues no EVAL. In a job whose level never waits, such as one level of 4,096 gates
with fetches that never meet on a bank, it is ``4096 / (8 x LANES)``, which is 128 at four lanes.

Fetch timing
~~~~~~~~~~~~

A fetch reads its bank in the cycle in which its word issues at the tile (cycle ``c``, ``ins_valid`` high), leaves
the bank in ``c+1`` and crosses the crossbar's two register stages, so ``opd_word`` reaches the tile in ``c+3``. The
fetched halves are readable by words issued in ``c+4`` or later. A lane's result leaves the tile's home-bank port in
``c+3`` and is in its bank at the end of ``c+3``, where ``c`` is the cycle in which its slot issues (with ``LANES`` = 2,
slots 2 and 3 issue one cycle after slots 0 and 1); a fetch issued in ``c+4`` or later reads the new value. The level
barrier's 6 cycles leave two in reserve.

Program rules
~~~~~~~~~~~~~

A program that breaks one of these rules computes results that the engine does not define. The reference model
rejects such a program.

- Every tile's program has exactly one level-start word for each level of the job (an all-NOP word where the tile has
  no gate in that level), and each program ends with an END word.
- A window slot is read only by words issued at least the distance given under the tile's pipeline after the word that
  writes it, or before that word.
- A home-bank vector that any tile fetches in a level is not written by an EVAL of the same level. Results of a level
  are readable by fetches of later levels only.
- Two EVALs of one word do not write one window slot or one home bank; if they do, the higher lane wins and the job
  sets ``ERR_CONFLICT``. With ``LANES`` = 2, slots that issue in different cycles write in issue order, and
  ``ERR_CONFLICT`` is not set.

Load stream
~~~~~~~~~~~

A packet is a header beat followed by data beats. ``ld_last`` is high on the packet's last beat.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``kind``
     - 0 NULL (``tile``, ``start`` and ``count`` are ignored), 1 program (instruction bank), 2 vectors (home banks),
       3 reserved
   * - 4:2
     - ``tile``
     - target tile
   * - 12:5
     - ``start``
     - first word: 0 to 255 for programs, 0 to 127 for vectors
   * - 21:13
     - ``count``
     - data beats, 1 to 256
   * - 255:22
     - reserved
     - ignored

A program beat is one instruction word, written to word ``start + i`` of the tile's instruction bank. A vector beat
holds one word of each of the tile's four home banks, bank ``k`` in bits ``64k+63`` to ``64k``, written to word
``start + i`` with all 64 bits. A NULL packet is the header alone, with ``ld_last`` high, and writes nothing.

- A header of kind 3, a count of 0, or a range past the end of the bank (``start + count`` over 256 for programs or
  over 128 for vectors) sets ``LOAD_ERROR``; the packet's beats are taken and dropped up to and including ``ld_last``.
- ``ld_last`` on a beat before beat ``count`` ends the packet there; the beats taken so far stay written and
  ``LOAD_ERROR`` is set.
- No ``ld_last`` on beat ``count`` sets ``LOAD_ERROR``; the beats that follow are dropped up to and including the next
  ``ld_last``.
- A NULL header without ``ld_last`` sets ``LOAD_ERROR``; the beats that follow are dropped up to and including the
  next ``ld_last``.
- A packet of kind 1 or 2 whose count and range are valid and whose beat ``count`` carries ``ld_last`` is complete
  and adds one to ``LOAD_COUNT``.
- ``LOAD_ERROR`` stays set until the next START or a reset of the core.

After a reset of the core the load unit drops beats up to and including the next beat with ``ld_last``, because a
reset may have cut a packet that the controller is still sending. The controller must therefore send one NULL packet
after every reset of the engine, before any other packet. If a cut packet's ``ld_last`` has already ended the drop,
the NULL packet arrives in the normal state and does nothing.

``ld_ready`` comes from a register. It is high when the core is out of reset, neither a job nor BIST runs, and the
core clock is running (see "Core clock gate").

Waveform stream
~~~~~~~~~~~~~~~

A readback descriptor names a tile, a first word and a count. Beat ``j`` of descriptor ``i`` carries word
``(start_i + j) mod 128`` of tile ``tile_i``'s four home banks, bank ``k`` in bits ``64k+63`` to ``64k``. The beats of
all of a job's descriptors form one packet, and ``wf_last`` is high on its last beat. A job with no beat to send sends
no packet. Unless a reset cuts the packet, ``wf_valid`` stays high from its first beat until its last beat is taken.

A reset of the core while a packet leaves clears ``wf_valid`` at the edge at which the core enters reset (see
"Resets"), and the host sees the packet end without ``wf_last``. Beats taken before that edge are valid beats of the
cut packet. The host learns of the reset from ``CORE_RESET`` in ``STATUS`` or from its own reset control, and must
drop that packet. The next job's packet starts clean.

Core clock gate
~~~~~~~~~~~~~~~

The top's core logic and its SRAMs are behind one root clock gate. The gate is open while the core is in reset,
while ``ld_valid`` is high, while a START or BIST_START request is pending, while a job or BIST runs, and for a
hold-off after the last of these, in which every load write, status update and handshake completes. It then closes,
and the core's state holds still until the gate opens again. The tiles have their own root gates and are not
affected. In shift periods ``scan_en`` holds the gate open.

While the gate is closed ``ld_ready`` is low. A rising ``ld_valid``, or a START or BIST_START over AHB-Lite, opens
it again.

.. list-table::
   :header-rows: 1

   * - Event
     - What the ports show
   * - ``ld_valid`` rises while the gate is closed
     - ``ld_ready`` rises exactly 1 cycle later (if no job or BIST holds it low), so the first beat is taken one
       cycle later than on a running clock
   * - the gate is open and ``ld_valid`` is high
     - the gate stays open, whether or not the beat can be taken
   * - an idle engine takes a NULL beat and nothing else follows
     - ``ld_ready`` stays high for exactly 9 cycles after the cycle that takes the beat, then falls
   * - the engine's last activity ends (last beat taken on either stream, ``JOB_DONE`` or ``BIST_DONE`` event)
     - ``ld_ready`` falls within 24 cycles and stays low until ``ld_valid`` rises or the core is started
   * - the core leaves reset with ``ld_valid`` low
     - ``ld_ready`` rises as "Resets" states, then falls after the hold-off like any idle engine
   * - START or BIST_START while the gate is closed
     - the request waits one ``clk`` cycle more in the core's synchronizer than on a running clock
   * - status and figure registers are read while the gate is closed
     - they return the core's current values and do not open the gate
   * - ``JOB_CONFIG`` or a descriptor is written while the gate is closed
     - the write is held on the AHB side until START and does not open the gate

Register map
~~~~~~~~~~~~

Registers are 32 bits wide, at word addresses. Transfers other than 32 bits (``ahb_hsize`` not 2) get an ERROR
response. Addresses not listed read 0 and ignore writes, and so do bits not listed. The slave inserts no wait states,
except in an ERROR response, which takes two cycles as AHB-Lite requires. ``ahb_hburst``, ``ahb_hprot`` and
``ahb_hmastlock`` are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5752_4501
   * - 0x004
     - ``CTRL``
     - WO, reads 0
     - bit 0 START: start a job; bit 1 BIST_START: start memory BIST; with both set, only the job starts
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 JOB_BUSY, bit 1 BIST_BUSY, bit 2 CORE_RESET, bit 3 REQUEST_PENDING, bit 8 ERR_CONFLICT, bit 9
       ERR_LEVELS, bit 10 ERR_PROGRAM, bit 11 LOAD_ERROR, bit 12 BIST_FAIL
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - bit 0 JOB_DONE, bit 1 BIST_DONE; a done event in the cycle of a clearing write leaves its bit set
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - bit 0 JOB_DONE, bit 1 BIST_DONE; ``ahb_irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not 0
   * - 0x014
     - ``JOB_CONFIG``
     - RW, core
     - bits 2:0 RB_COUNT: descriptors the job reads back (0 to 4; larger values act as 4); bit 8 EVAL_ENABLE
   * - 0x020 to 0x02C
     - ``RB_DESC0`` to ``RB_DESC3``
     - RW, core
     - bits 6:0 start word, bits 15:8 count (0 to 255 beats; the word wraps from 127 to 0), bits 26:24 tile
   * - 0x030
     - ``LOAD_COUNT``
     - RO
     - bits 15:0: complete program and vector packets since the core's reset
   * - 0x034
     - ``EVAL_CYCLES``
     - RO
     - bits 15:0: the last job's EVAL issue span (see "Evaluation")
   * - 0x038
     - ``JOB_COUNT``
     - RO
     - bits 15:0: jobs ended since the core's reset
   * - 0x040
     - ``BIST_FAIL_LOW``
     - RO
     - failing SRAMs 31:0 of the last BIST: bits 7:0 the instruction banks of tiles 0 to 7, bits 31:8 vector banks 0
       to 23
   * - 0x044
     - ``BIST_FAIL_HIGH``
     - RO
     - bits 7:0: vector banks 24 to 31

Writes to registers marked "core" and to ``CTRL`` target the core. Such a write gets an ERROR response and changes
nothing in a reset of the core (see "Resets"), while a request to the core is pending, or while a job or BIST runs.
The response is decided in the address phase, before the write data is known, so this holds for a write of 0 to
``CTRL`` too; at other times a write of 0 to ``CTRL`` is accepted and does nothing. A START or BIST_START still in its
data phase counts as pending. An accepted START or BIST_START waits until the load unit has finished the beat it
holds, and ``ld_ready`` then stays low until the job or BIST ends.

Status registers other than ``IRQ_STATUS`` and ``IRQ_ENABLE`` are copies of the core's state, refreshed over the
clock crossing every few ``hclk`` cycles. When ``JOB_DONE`` or ``BIST_DONE`` rises, every status register already
holds the values at the end of that job or BIST. ``LOAD_COUNT`` can already count packets that complete after the job
or BIST ends, and ``LOAD_ERROR`` can already be set by a beat taken after that end. JOB_BUSY rises with the accepted
START and falls with JOB_DONE, or when a reset of the core cuts the job.

Memory BIST
~~~~~~~~~~~

BIST_START runs a March C- test (``⇕w0 ⇑r0w1 ⇑r1w0 ⇓r0w1 ⇓r1w0 ⇕r0``, all-zero and all-one data) on all 40 SRAMs in
four groups, one after the other: group ``g`` holds the instruction banks and vector banks of tiles ``2g`` and
``2g+1``. BIST destroys the banks' contents. When it ends, ``BIST_DONE`` is set and the fail bits name each SRAM that
read a wrong value. The fail bits are cleared when BIST starts, so they always describe the last run, and
``BIST_FAIL`` in ``STATUS`` is set while any of them is set. A BIST that follows a failing one on healthy SRAMs
therefore reads ``BIST_FAIL`` as 0. While BIST runs ``ld_ready`` is low and START gets an ERROR response.

Scan test
~~~~~~~~~

With ``test_mode`` high, the scan clocks take the place of ``clk`` and ``hclk``, and the 36 chains shift on the rising
edge of their group's clock while ``scan_en`` is high. The tester runs at a period of 10 ns. A period starts at the
time of group 0's rising edge, and in a period with pulses the clock of group ``g`` rises ``2g`` ns after the start
and stays high for 5 ns.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Rising edge
     - Flip-flops
     - Chains
   * - 0
     - ``scan_clk_g0``
     - 0 ns
     - tiles 0 and 1
     - 0 to 7
   * - 1
     - ``scan_clk_g1``
     - 2 ns
     - tiles 2 and 3
     - 8 to 15
   * - 2
     - ``scan_clk_g2``
     - 4 ns
     - tiles 4 and 5
     - 16 to 23
   * - 3
     - ``scan_clk_g3``
     - 6 ns
     - tiles 6 and 7
     - 24 to 31
   * - 4
     - ``scan_clk_g4``
     - 8 ns
     - the top's own, and the SRAM clocks
     - 32 to 35

Every tester period is one of three kinds:

.. list-table::
   :header-rows: 1

   * - Period
     - Scan clocks
     - ``scan_en``
   * - shift
     - every group pulses once
     - high for the whole period
   * - capture
     - every group pulses once
     - low for the whole period
   * - quiet
     - no group pulses
     - may change, 0 to 1 ns after the period's start

``scan_en`` changes only in a quiet period. It then has until group 0's edge in the next period, at least 9 ns, to
reach every scan enable, and group ``g`` gives it ``2g`` ns more. A pattern is loaded by shift periods and captured
by the sequence quiet (``scan_en`` falls), capture, quiet (``scan_en`` rises). The shift periods that follow unload
the response while they load the next pattern. A change of ``scan_en`` in a shift or capture period breaks the
protocol, and the state of the chains after it is not defined.

In the capture period the groups capture in order, group 0 first. A flip-flop of group ``g`` therefore takes in the
captured values of groups 0 to ``g-1`` and the loaded values of groups ``g`` to 4. A tile's flip-flops capture only
while its root clock gate is enabled (``clk_en`` high or ``rst_n`` low), and a gated register group of the top only
while its enable is high, as in functional operation. In shift periods every clock gate is held open by
``scan_en``.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a load write and a lane write to one bank word
     - cannot meet: ``ld_ready`` is low while a job runs
   * - a fetch and a lane write to one bank word in one cycle
     - the fetch reads the old value; a program that relies on either value breaks the program rules
   * - two lanes write one window slot, or one home bank, in one cycle
     - the higher lane wins, ``ERR_CONFLICT`` is set
   * - a fetched half and a lane write one window slot in one cycle
     - the fetched half wins (higher port), ``ERR_CONFLICT`` is set
   * - several tiles fetch from one bank in one cycle
     - rotating priority picks one, the others hold their whole stream
   * - an AHB write while a job runs
     - to ``IRQ_STATUS`` and ``IRQ_ENABLE``: takes effect; to a core register or ``CTRL``: ERROR, no effect
   * - START during a load
     - allowed; the load stream stops (``ld_ready`` low) at the next cycle and the packet resumes after the job
   * - START while a job or BIST runs
     - ERROR, no effect
   * - BIST_START while a job runs, or during a load
     - while a job runs: ERROR; during a load: allowed, as START
   * - readback during a load
     - cannot meet: loads wait while a job runs
   * - ``ld_valid`` rises in the last cycle before the core clock gate closes
     - the beat is taken at the end of that cycle and the gate stays open for a new hold-off
   * - ``ld_valid`` rises in the first cycle with the core clock gate closed
     - ``ld_ready`` rises in the next cycle and the beat is taken then; no beat is lost or taken twice
   * - a START or BIST_START reaches the core as its clock gate closes
     - the request stays pending until the gate has opened again and is then taken; it is never lost

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n``
     - the scheduler, crossbar, load, readback and BIST units and every tile; in the ``hclk`` domain the halves of
       every handshake with the core, and the status copies. AHB registers (descriptors, ``JOB_CONFIG``,
       ``IRQ_STATUS``, ``IRQ_ENABLE``) keep their values
     - 24 ns
   * - ``hresetn``
     - the AHB unit and all its registers, and, through a synchronizer into ``clk``, every unit that ``rst_n`` clears
     - 24 ns

Either reset is taken into each clock domain through a synchronizer, so a reset of one domain alone clears both halves
of every handshake between the domains. Assertion is synchronized too: the fall of ``rst_n`` reaches registers only
through synchronizer first stages, and that of ``hresetn`` reaches the core's through them, while the AHB unit enters
reset at once (see below). The core enters reset on the fourth or fifth rising ``clk`` edge after ``hresetn`` falls,
and on the 13th or 14th after ``rst_n`` falls (the spread is the synchronizer's), whichever comes first. ``rst_n``
takes longer so that the core's logic is reset only after the last core write that the AHB unit accepts after the fall
has ended (see below). At that edge ``wf_valid`` is cleared. ``ld_ready`` is low at that edge and after it, and every
beat taken before it is written. The rest of the core's logic clears on the next edge, or one edge later still while
the core clock gate is closed, since the gate opens on the first edge that sees the core's reset. No port shows these
edges.

The core leaves reset on the fourth or fifth rising ``clk`` edge after ``hresetn`` rises, or on the 13th or 14th after
``rst_n`` rises, whichever comes later, and ``ld_ready`` rises at the earliest one cycle after that. The first cycle
after a reset ends, for the load stream, is the first cycle in which ``ld_ready`` is high.

Two overlapping resets act as one: once the core is in reset, it stays in reset while ``rst_n`` is low. In any order
of the two resets' edges, the core enters reset at the earlier of the entry edges above and leaves it at the later of
the leave edges, ``ld_ready`` is low in between, and ``CORE_RESET`` reads 1 from a few cycles after the entry until a
few cycles after the leave. A fall of ``rst_n`` less than three ``clk`` periods after ``hresetn`` rises
may be taken either way, as one reset with the one before, or as a reset of its own, which the core enters at the
13th or 14th edge after the fall.

The AHB unit leaves reset on the second rising edge of ``hclk`` after ``hresetn`` rises; a transfer may start from
then on. While the AHB unit is in reset, ``ahb_hreadyout`` is high and ``ahb_hresp`` is low. ``CORE_RESET`` is the
core's own reset state synchronized into ``hclk``. It reads 1 from a few cycles after either reset falls until a few
cycles after the core leaves reset. Writes that target the core get an ERROR response and change nothing while
``CORE_RESET`` reads 1. After a fall of ``rst_n`` this starts earlier, before ``CORE_RESET`` rises: numbering the
rising ``hclk`` edges after the fall from 1, a core write whose address phase is sampled at edge 1 or 2 is accepted
and done, one sampled at edge 4 or later gets ERROR and changes nothing, and one sampled at edge 3 gets either, as
the synchronizer resolves the fall (ERROR where it resolves it at edge 1). The last write accepted ends by edge 4,
8.08 ns after the fall at most, before the core enters reset (8.48 ns after the fall at the earliest). Every core
write either gets OKAY and is done, or gets ERROR and changes nothing. Because each reset lasts at least 24 ns,
``CORE_RESET`` is already 1 when the AHB unit leaves a reset of its own, and when the refusal that follows a fall of
``rst_n`` would end.

A job cut by a reset ends without ``JOB_DONE``, and this can happen to a job whose START was accepted just before the
reset fell, or at one of the first ``hclk`` edges after a fall of ``rst_n``. A reset clears no bank: programs and
vectors survive it, except the words that a cut packet had not yet written.

24 ns covers the longest chain that a reset must span: after a fall of ``rst_n``, up to 14 ``clk`` cycles to the
core's reset and the three-stage synchronizer of that reset into ``hclk`` bring ``CORE_RESET`` to 1 within about
18.2 ns, before the refusal taken from ``rst_n``'s own synchronizer in ``hclk`` can end (26 ns after the fall at the
earliest). It also covers the reset pipeline to the tiles and the tiles' root clock gates.
