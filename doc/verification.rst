Katoomba-WRE verification
=========================

The top-level testbench ``wre_top_tb`` drives ``wre_top`` only through its ports and checks every output against a
reference model written from the interface specification. The model is the package ``wre_model_pkg``
(``model/wre_model_pkg.sv``). It holds the instruction and vector banks, the load unit's framing, the level-by-level
evaluation with the program rules, the readback, and the register values at the end of each job. Its program
generator writes programs that keep the program rules. The model rejects a program that breaks them, and every
run fails when that happens.

Each run is one test, chosen by ``+test=NAME``. Random choices come from the model's own generator, seeded by
``+seed=N`` (default 1), so a run repeats exactly in any simulator. The core clock takes its period from
``+period_ns`` (0.714 ns by default). ``hclk`` runs at 2 ns and the scan clocks at 10 ns. A run ends with
``BENCH PASS`` when no check failed, and with ``BENCH FAIL`` and the error count otherwise. Every failed check prints
its time, the port or register, the expected value and the value seen. A watchdog ends a run that hangs.

In every run, ``ld_ready`` and ``wf_valid`` must be low while the engine is in reset. The bench takes the engine to
be in reset from two cycles after a reset's entry edge, and keeps it there while ``hresetn`` is low or while ``rst_n``
has been low since before the previous falling ``clk`` edge, since two overlapping resets act as one; a fall of
``rst_n`` in the same half cycle as the rise of ``hresetn`` keeps nothing. After each release, ``ld_ready`` must stay
low until one cycle before that reset's leave edge.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/wre_model_pkg.sv``
     - formats, register map, reference model, program generator
   * - ``tb/wre_tb_pkg.sv``
     - error counting and progress lines
   * - ``tb/wre_tb_ahb_master.sv``
     - AHB-Lite master with single and pipelined transfers, and the idle-bus check
   * - ``tb/wre_tb_load_driver.sv``
     - load stream source with optional gaps
   * - ``tb/wre_tb_wave_monitor.sv``
     - waveform stream sink with random ``wf_ready``, beat and framing checks
   * - ``tb/wre_top_tb.sv``
     - clocks, resets, the design as ``dut``, the tests

Building and running
--------------------

Compile the RTL (``rtl/wre_pkg.sv`` first, then ``rtl/*.sv`` and ``rtl/macros/*.sv``), the kit's cell models for the
clock gate and clock mux cells, and the bench files in the order of the table above, with ``wre_top_tb`` as top
and a time scale of 1ns/1ps. With Verilator:

.. code-block:: sh

   verilator --binary --timing -j 4 --top wre_top_tb --timescale 1ns/1ps \
     rtl/wre_pkg.sv $(ls rtl/*.sv | grep -v wre_pkg) rtl/macros/*.sv \
     $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v \
     model/wre_model_pkg.sv tb/wre_tb_pkg.sv tb/wre_tb_ahb_master.sv tb/wre_tb_load_driver.sv \
     tb/wre_tb_wave_monitor.sv tb/wre_top_tb.sv --Mdir build/tb
   build/tb/Vwre_top_tb +test=workload +period_ns=0.714

Run the bench from the project root. In a four-state simulator, start the design from a random two-state state. The
window is not reset, so its first EVALs compute constant tables over window slots that hold no value yet, and a
four-state truth-table multiplexer returns X there although every entry of the table is equal.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - Plusargs
     - What the run does and checks
     - Covers
   * - ``+test=workload``
     - Loads the workload program into every tile and the first batch of input vectors, then runs three batches at
       full load (see below). A batch is two jobs. The first evaluates one level of 4,096 gates (512 EVALs a tile,
       four a word, a fetch in 124 of 128 words, operands at the minimum distance of 3 words after a result and 4
       after a fetch) and reads back tiles 0 to 3. The second reads back tiles 4 to 7. Tile ``t`` fetches only from
       tile ``t+1``'s banks, each of that tile's 31 input words once from every home bank, so fetches never meet on a
       bank and a batch loads 31 words a tile. The run checks every beat, ``STATUS`` after every job, that
       ``EVAL_CYCLES`` is exactly 4096 / (8 x ``LANES``), that each 256-beat packet leaves in 256 consecutive cycles
       with ``wf_ready`` high, and ``JOB_COUNT`` and ``LOAD_COUNT`` at the end. Prints ``FIGURE level_set_cycles``,
       ``steady_start_ns`` and ``steady_end_ns``.
     - R1, R4; evaluation rate, readback at one beat a cycle; the power workload
   * - ``+test=idle``
     - Loads a program and vectors, writes the job registers, then runs the clock for 2,000 ns with no job. Checks in
       every cycle that ``wf_valid`` and ``ld_ready`` are low, so the core clock gate is closed for the whole window,
       that ``ahb_irq`` stays low, and that ``STATUS``, ``IRQ_STATUS`` and ``JOB_COUNT`` are idle afterwards. Prints
       ``idle_start_ns`` and ``idle_end_ns``.
     - idle power window
   * - ``+test=shift``
     - Resets in functional mode, stops ``clk`` and ``hclk``, sets ``test_mode`` and ``scan_en``, and runs the five
       scan clocks for 200 periods (rising edges at 0, 2, 4, 6 and 8 ns) with random ``scan_in`` changed at each
       group's falling edge. Prints ``shift_start_ns`` and ``shift_end_ns``.
     - shift activity
   * - ``+test=random +seed=1``, ``+seed=2``
     - Two rounds of 3 to 6 levels of 1 to 24 words a tile, with a quarter of the levels empty on a tile (all-NOP
       level-start words), fetches that favour one bank for every tile at the same word offset (forced conflicts),
       fetches of results that other tiles wrote in earlier levels, EVALs without bank writes, NOP, reserved and stray
       END slots with random ignored fields, and single-half fetches. Loads have 15% gaps and ``wf_ready`` is high 70%
       of the time. Reads back every tile and word with wrapping start words, then random descriptors (counts 0 to 40,
       0 to 4 descriptors), and a job with no beat. ``EVAL_CYCLES`` must lie between the model's no-wait span and a
       bound for stalls.
     - R5, R14; rotating priority, level barrier, cross-tile dependencies
   * - ``+test=errors``
     - Level counts that differ by one and by three (``ERR_LEVELS``, the job must end). Two lanes writing one window
       slot and one home bank, and, at four lanes, a fetched half and the next word's lane writing one slot
       (``ERR_CONFLICT``, the higher port wins). A program without END running past word 255 (``ERR_PROGRAM``).
       Load framing: early ``ld_last``, missing ``ld_last`` followed by a beat that looks like a header, kind 3,
       count 0, vectors and program past the end, ``ld_last`` on a header; each sets ``LOAD_ERROR`` and leaves
       ``LOAD_COUNT`` unchanged, and a readback checks what was and was not written. Transfers with ``ahb_hsize`` not
       2, unlisted addresses, CTRL reads and writes of 0, core writes, START and BIST_START during a job held in
       readback, interrupt masking, a START in the data phase of a START and one while it is pending, and a START in
       the middle of a load packet. Then home-bank conflicts: one job in which every pair of lanes writes every home
       bank of every tile, and 32 jobs with a single conflict each, one for each home bank of each tile, so that
       ``ERR_CONFLICT`` is traced to one bank. In every case the higher lane's word must hold its value and the lower
       lane's word must keep its old one. On every tile, fetches issued 2, 3 and 4 cycles after a lane writes the
       fetched word, whose values are copied to other words. Last, short packets (one beat, four descriptors of one
       beat, descriptors of 1, 0 and 6 beats) with each beat held 0 to 3 cycles by ``wf_ready``.
     - R3, R5; program rules, load stream, register map, requests that meet, fetch timing
   * - ``+test=reset_core``
     - ``rst_n`` alone for 24 ns: in a load packet that the controller abandons and in one that it goes on sending, in
       evaluation, and in readback with ``wf_ready`` random. During the reset ``CORE_RESET`` reads 1 and a core write
       gets ERROR. A NULL packet is offered through every reset and must be taken in the first cycle in which
       ``ld_ready`` rises. After ``CORE_RESET`` reads 0 the next core write is accepted. Checks that the AHB registers
       keep their values, that the cut job leaves no interrupt, that a cut packet ends without ``wf_last``, and that
       the following jobs pass. Then a START is written with its address phase sampled from 7.75 ns before ``rst_n``
       falls to 16.75 ns after, in steps of 0.5 ns, and ``JOB_CONFIG``, the descriptors and BIST_START from 1.75 ns
       before to 16.75 ns after. A write sampled up to two ``hclk`` periods after the fall must get OKAY and be done
       (the register reads the new value, or ``STATUS`` read in the next transfer shows the start), one sampled more
       than three periods after it must get ERROR and change nothing, with ``JOB_BUSY``, ``BIST_BUSY`` and
       ``REQUEST_PENDING`` low, and in between either, with response and effect agreeing. No job or BIST may follow
       the reset. Last, ``rst_n`` falls between two ``clk`` edges of a vector packet of 128 beats at one beat a
       cycle, just before data beat 30, 47, 70, 114, 115 or 116 (so that the beat with ``ld_last`` meets the 14th,
       13th or 12th edge after the fall), and on a closed core clock gate with ``ld_valid`` rising after each edge
       from the 6th to the 13th after the fall. It is held 30 ns, the rest of the packet is abandoned, and the tile
       is read back: every beat taken must be in its bank word.
     - R6, R7, R9; Resets, Load stream, Waveform stream, Register map
   * - ``+test=reset_ahb``
     - ``hresetn`` alone for 24 ns in evaluation, in readback and while idle. ``ID`` is read in the address phase that
       follows the second rising ``hclk`` edge after the release, and ``JOB_CONFIG`` is written in the next one. The
       job must be gone, ``IRQ_ENABLE``, ``JOB_CONFIG`` and the descriptors must read 0, and the counters restart.
       ``ahb_hreadyout`` must stay high and ``ahb_hresp`` low in reset. Then ``hresetn`` cuts vector packets just
       before data beats 30, 47, 70, 123, 124 and 125 (the beat with ``ld_last`` meets the fifth, fourth or third edge
       after the fall), and on a closed core clock gate with ``ld_valid`` rising after each edge from the third before
       the fall to the fourth after it, and every beat taken must be in its bank word. A normal job follows.
     - R6, R9; Resets, Load stream
   * - ``+test=reset_cross``
     - Random AHB and load activity from the start state, then both resets at 24 ns. Then ``rst_n``, ``hresetn``
       and both together, each 24 ns long and asserted 0 to 23 core cycles after a START write, while ``wf_ready`` is
       low. After each reset ``STATUS`` and ``IRQ_STATUS`` must be idle, and for 30 cycles no job may start. A normal
       job follows.
     - R6; Resets
   * - ``+test=reset_meta``
     - Not one of the sign-off runs, which are twelve at most: the metastability run (see the target measurements,
       section "Reset metastability") runs it with the injector. 350 falls of ``rst_n`` alone, 24 ns each, around
       START, BIST_START, ``JOB_CONFIG`` and each descriptor in turn, with the address phase sampled at a random
       offset from the fall at 1 ps resolution: half from 3 ns before to 9 ns after, half within 60 ps of an ``hclk``
       edge. A write sampled before the fall must get OKAY and be done, one sampled more than three ``hclk`` periods
       after it must get ERROR and change nothing, and in between either, with response and effect agreeing. Then 42
       falls of ``hresetn``, alone or with ``rst_n``: ``ahb_hreadyout`` must be high and ``ahb_hresp`` low at every
       ``hclk`` edge until the second after the release, and the AHB registers and counters must read their reset
       values. Ends with a readback job and counts of the outcomes by kind and offset. Its limits do not depend on
       the edges at which the core enters and leaves reset.
     - R6; Resets, Register map
   * - ``+test=reset_overlap``
     - Not one of the sign-off runs: ``make sim-reset-overlap`` runs it in two states at 4 lanes (seeds 1 and 2) and
       at 2 lanes (seed 3), and the metastability run runs it with the injector (seeds 1 and 2). The two resets
       overlap in 192 cases, each at a random phase against ``clk``: ``hresetn`` low 30 ns with ``rst_n`` falling 0
       to 10 ``clk`` periods before it rises, in eighths of a period, and 48 more within half a period at random,
       ``rst_n`` low 31 ns; ``hresetn`` falling 0 to 10 periods into a reset of ``rst_n`` and rising before it, or 0
       to 10 periods after it; and ``rst_n`` inside a reset of ``hresetn``, rising 3 to 17 ns before it. From 12 ns
       into each reset the stream holds a NULL and a vector packet of four data beats. The bench's reset check keeps
       the engine in reset while either reset is low once it has entered, so ``ld_ready`` must stay low until the
       later leave edge; while the AHB unit is out of reset and ``rst_n`` low, ``STATUS`` is read back to back from
       its first transfer and ``CORE_RESET`` must read 1; after the reset ``LOAD_COUNT`` must read 1 and
       ``LOAD_ERROR`` 0. Every packet is read back at the end.
     - R6, R9, C3; Resets, Load stream
   * - ``+test=bist``
     - First a BIST with read data bit 37 of vector bank 26 held at 1 by the bank model, which must end with
       ``BIST_FAIL`` in ``STATUS``, ``BIST_FAIL_LOW`` = 0 and ``BIST_FAIL_HIGH`` = 0x4. Then BIST_START in the middle
       of a vector packet, on healthy banks, which must clear the fail bits. While BIST runs, ``BIST_BUSY`` reads 1,
       START, BIST_START and core
       writes get ERROR, and ``ld_ready`` stays low for at least four marches over a 256-word bank. Then
       ``BIST_DONE``, fail bits 0, the packet completes, and only the beats after BIST are checked. A normal job
       follows.
     - memory BIST, Requests that meet
   * - ``+test=fill``
     - Tile 0 gets a 256-word program (two levels of 128 and 127 words, END in word 255), loaded as one packet of 256
       beats. The other tiles run two random levels.
     - R2
   * - ``+test=gating``
     - Checks the core clock gate through ``ld_ready`` on an idle engine. A NULL beat on a closed gate sees
       ``ld_ready`` rise exactly one cycle after ``ld_valid`` and stay high exactly 9 cycles after the beat. A beat
       offered in the last open cycle is taken there and restarts the hold-off, and one offered in the first closed
       cycle waits one cycle. Then a vector packet with status reads on the closed gate, which must return the
       current ``LOAD_COUNT``, ``STATUS`` and ``JOB_COUNT`` without opening it, an evaluation job and a readback job
       started on a closed gate (the second with ``wf_ready`` low for 200 cycles), BIST started on a closed gate, and
       a core reset on a closed gate with nothing offered, with ``ld_ready`` low throughout and ``LOAD_COUNT`` and
       ``JOB_COUNT`` at 0 afterwards. After each, the gate must close within 24 cycles and stay closed.
     - A1, Core clock gate, Requests that meet

Full load
---------

Full load is the throughput that the specification states, sustained. The programs are already in the instruction
banks. Jobs follow each other back to back, each 4,096-gate level set is evaluated in 128 cycles at four lanes, and
the readback streams one beat a cycle with ``wf_ready`` held high. The only loads are the input vectors that the next
level set reads, 31 words a tile. The load stream offers them while the batch's second job reads back and delivers
them as soon as ``ld_ready`` rises. The host answers each ``JOB_DONE`` as a driver at full rate does. It reads
``STATUS`` (and ``EVAL_CYCLES`` after an evaluation), clears ``JOB_DONE``, writes the next job's registers and sets
START once the loads have landed. At four lanes a batch then takes about 1,030 core cycles: 256 load beats, the
128-cycle evaluation with its pipeline, 512 readback beats and the host's turnarounds.

The power window of ``+test=workload`` (``steady_start_ns`` to ``steady_end_ns``) covers exactly three batches. It
opens where the first batch's evaluation job is started and closes where the fourth batch would start, so that it
holds whole periods of this cycle and nothing else. Bring-up, the program loads and the first batch's vectors come
before it. Both levels take their full-load power from this window, because the tile's sign-off configuration runs
the same testbench and reads the activity of ``u_tile0``. The idle window of ``+test=idle`` (``idle_start_ns`` to
``idle_end_ns``) is 2,000 ns with ``clk`` running, no job, and the core clock gate closed throughout.

Checks in every run
-------------------

- Every waveform beat is compared with the model in every half that the model knows, and ``wf_last`` must be high on
  the packet's last beat only. A beat must stay unchanged until it is taken unless a reset cuts the packet.
- Every AHB response is checked. The slave must answer OKAY with no wait state, or ERROR in two cycles, and must be
  idle (``ahb_hreadyout`` high, ``ahb_hresp`` low) between transfers and in reset.
- At each job's end, ``IRQ_STATUS``, ``STATUS``, ``EVAL_CYCLES``, ``JOB_COUNT`` and ``LOAD_COUNT`` are compared with
  the model, and ``ahb_irq`` must fall after ``JOB_DONE`` is cleared. ``ahb_irq`` may never be high while no job or
  BIST is pending.
- ``ld_ready`` and ``wf_valid`` are never high together. Both are low from the 15th core cycle after ``rst_n`` falls
  and from the sixth after ``hresetn`` falls. After a reset ``ld_ready`` stays low for at least 12 cycles from the
  rise of ``rst_n`` and 3 from that of ``hresetn``, and is high again within 21 and 12.
- Beats taken on the load stream go to the model as they are taken, so the model follows the load unit beat by beat.

No check is made before the first reset has acted. Every variable of the bench starts with a value, so the bench
also runs from a random or all-ones start.

Readings of the specification
-----------------------------

The bench takes these readings where the specification leaves a detail open.

- On a missing ``ld_last``, beat ``count`` itself is written and only the following beats are dropped.
- A reset of the core clears the job flags, and a job cut by a reset sets no ``JOB_DONE``. Bank contents survive a
  reset of the core. A packet that the reset cut keeps every word that a beat taken before the reset wrote, and the
  words after them are unknown. Every vector is unknown after a reset during evaluation.
- ``LOAD_ERROR`` is checked only until the next reset, which clears it. The bench makes no assumption about START.
- ``EVAL_CYCLES`` is compared exactly only when no level waits. For other programs it must lie between the no-wait
  span with a 6-cycle barrier and that span plus 64 cycles a level and 8 cycles a fetch.
- A fetched half that meets the next word's lane write is modelled as a conflict only at four lanes. The bench
  provokes it with no competing fetch, so that no stall separates the two writes.
- A write of 0 to ``CTRL`` is made only while the engine is idle.
- A fetch that meets a lane's write of the same bank word in one cycle reads the old value, as the table of requests
  that meet states, and a fetch issued 4 or more cycles after the lane reads the new value, as the fetch timing
  states. The errors run relies on both in one job in which every tile fetches only its own home banks and no word
  waits, although the program rules leave such a program's results undefined. The model's ``timed_fetches`` switch
  allows this for that job only.

What is not checked
-------------------

- No port shows the edge at which the core enters reset while the load stream runs, so the bench only bounds the
  cycle in which ``ld_ready`` falls after a reset is asserted. It checks instead that every beat taken before that is
  written.
- In two-state simulation every core write sampled between two and three ``hclk`` periods after a fall of ``rst_n``
  is refused, so the accepted outcome in that band is reached only with the metastability injector. The check that
  an accepted START or BIST_START was done reads ``STATUS`` in the next transfer, about 4 ns after the write, which
  holds only while the core's reset reaches ``hclk`` later than that.
- The model keeps ``BIST_FAIL`` through a reset of the core, which clears it; no run reads it after such a reset.
- ``scan_out`` is not checked. The specification gives it no value once the chains are stitched, and the netlists
  that the bench also runs on have them. The shift run serves as the activity source for shift-mode power.
- ``BIST_FAIL_LOW``, ``BIST_FAIL_HIGH`` and ``BIST_FAIL`` in ``STATUS`` are only checked to be 0, because no port can
  make an SRAM read a wrong value. A ``BIST_FAIL`` bit that never rises is not seen.
- ``wf_data`` and ``wf_last`` are not checked while ``wf_valid`` is low, because the specification gives them no
  value then. A readback that reloads its output register while it offers no beat is not seen.
- The cycles from a job's last word to its first waveform beat and to ``JOB_DONE`` are not given, so the bench does
  not check them. A shorter wait at the end of evaluation is not seen as long as every bank write has retired and
  every tile output is idle before the tiles' clocks stop.
- SRAM reads whose data nothing uses are not seen, because they change only power. Examples are a read of an
  instruction bank while no job runs or while the scheduler holds a word at a level start or END (it returns the word
  already on the bank output), and a read of a vector bank during BIST at an address that the march does not check.
