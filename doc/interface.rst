Interface specification
=======================

Velveteen-SDM takes four equalized symbols per core clock, one a lane, and returns for each the nearest
constellation point as a hard decision and six 6-bit max-log LLRs. This document states what is seen at the
ports and in the host registers, cycle by cycle where it matters, so that a testbench can be written from it
alone. The reference model in ``model/`` follows it.

Clocks and numbers
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (func)
     - Period (shift)
     - Domain
   * - ``clk``
     - ``clk``
     - 888.889 ps (1.125 GHz)
     - 10 ns
     - lanes, table store, noise estimator
   * - ``hclk``
     - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - AHB-Lite slave and host registers

The two clocks are asynchronous. All numbers below are in ``clk`` cycles unless ``hclk`` is named.

.. list-table:: Fixed parameters
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - K
     - 8
     - candidates per region (``sdm_lane`` parameter, 6 to 8 allowed)
   * - F
     - 12
     - right shift after the scale multiplication
   * - W
     - 10
     - a noise window holds at least 2^W = 1024 valid decisions
   * - C
     - 8192
     - estimator constant, scale = C / mean squared error
   * - Scale reset value
     - 256
     - scale after ``rst_n``
   * - Decision latency
     - 9
     - cycles from a symbol at the pins to its decision at the pins
   * - LLR latency
     - 12
     - cycles from a symbol at the pins to its LLRs at the pins

Ports
-----

.. list-table:: ``sdm_top``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``sym_valid``
     - in
     - 1
     - ``clk``
     - the four symbols on ``sym_data`` are valid
   * - ``sym_data``
     - in
     - 64
     - ``clk``
     - lane k at ``[16k+15:16k]`` = ``{I[7:0], Q[7:0]}``, two's complement
   * - ``dec_valid``
     - out
     - 4
     - ``clk``
     - bit k: lane k's decision is valid
   * - ``dec_data``
     - out
     - 64
     - ``clk``
     - lane k at ``[16k+15:16k]`` = ``{ci[7:0], cq[7:0]}`` of the nearest candidate
   * - ``llr_valid``
     - out
     - 1
     - ``clk``
     - ``llr_data`` holds the LLRs of an accepted symbol in every lane
   * - ``llr_data``
     - out
     - 144
     - ``clk``
     - lane k at ``[36k+35:36k]``, bit b at ``[6b+5:6b]`` of that, signed
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, released on an ``hclk`` edge
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - both 0 in functional mode, both 1 in shift mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 52
     -
     - scan chains; ``scan_out`` is gated by ``scan_en``, so it is 0 in functional mode

The lane partition ``sdm_lane`` has ``clk``, ``rst_n``, ``sym_valid``, ``sym_i[7:0]``, ``sym_q[7:0]``,
``dec_valid``, ``dec_i[7:0]``, ``dec_q[7:0]``, ``llr_valid``, ``llr[35:0]``, ``tbl_we``, ``tbl_addr[7:0]``,
``tbl_coord[127:0]``, ``tbl_label[63:0]``, ``tbl_busy``, ``scale[11:0]``, ``err_valid``, ``err_dist[16:0]``,
``spare_in[15:0]``, ``scan_en``, ``scan_in[11:0]`` and ``scan_out[11:0]``. Every lane input and output is
registered inside the lane. In the base revision and ECO 1, ``spare_in`` is read by nothing and is tied low at the
top. Top scan chains 12k to 12k+11 are lane k's chains 0 to 11; chains 48 to 50 are the top's ``clk`` chains and
chain 51 its ``hclk`` chain.

Demapping
---------

Each lane works alone on its own symbol ``(I, Q)``.

* The region is the byte ``{I[7:4] ^ 4'h8, Q[7:4] ^ 4'h8}``, a 16x16 grid in offset binary.
* The region addresses two tables. The coordinate word (128 bits) holds candidate k at ``[16k+15:16k]`` =
  ``{ci[7:0], cq[7:0]}``, two's complement. The label word (64 bits) holds candidate k at ``[8k+7:8k]`` =
  ``{valid, 1'b0, label[5:0]}``. Bit 6 is ignored, and only candidates 0 to K-1 are read.
* Distance: ``d_k = (I - ci_k)^2 + (Q - cq_k)^2``, exact, 17 bits unsigned.
* Nearest: the valid candidate with the smallest ``d_k``, the lowest k on a tie. Its coordinates are the
  decision and its distance the error that goes to the noise estimator.
* Trees: for bit b in 0 to 5 and h in 0 and 1, ``m(b,h)`` is the minimum of ``d_k`` over valid candidates with
  ``label_k[b] == h``, or empty where there is none.
* LLR: ``llr_b = sat((m(b,1) - m(b,0)) * scale >> 12)``. In the base revision the shift is arithmetic, so the
  result is truncated toward minus infinity, and ``sat`` limits it to -31 to +31. An empty ``m(b,1)`` gives +31,
  an empty ``m(b,0)`` gives -31. A positive LLR means bit b is more likely 0.
* A region with no valid candidate gives ``dec_valid`` low, ``dec_i`` and ``dec_q`` zero and all six LLRs zero,
  with ``llr_valid`` high.

Symbol flow
-----------

A symbol is accepted when ``sym_valid`` is high at a rising ``clk`` edge, the lane is out of reset and the
table bus is not busy (below). Every lane accepts or drops the same cycles.

.. list-table::
   :header-rows: 1

   * - Output
     - For a symbol sampled at edge t
   * - ``dec_valid[k]``, ``dec_data`` lane k
     - change at edge t+8, so they are sampled at edge t+9 (latency 9)
   * - ``llr_valid``, ``llr_data``
     - change at edge t+11, sampled at edge t+12 (latency 12)

``dec_valid[k]`` and ``llr_valid`` are high for exactly one cycle for each accepted symbol and low otherwise.
``dec_data`` and ``llr_data`` load on every accepted symbol and hold their value in the cycles between. They have no
reset, so after ``rst_n`` they are unspecified until the next accepted symbol reaches them. Back-to-back
symbols give one result per cycle, so the block sustains four symbols and 24 LLRs per cycle.

Tables and the copy burst
-------------------------

The host writes the shadow tables in the top, one region at a time, and then starts a copy. The copy reads the
shadow SRAMs at addresses 0 to 255 on consecutive cycles and writes the words into all four lanes' SRAMs.

* ``tables_loaded`` is cleared by ``rst_n`` and at the start of each copy, and set by the copy's last write.
* While ``tables_loaded`` is clear, and in each cycle in which a copy write is on the lane bus, the table bus is
  busy and every symbol is dropped.
* A copy that starts at edge c0 (the edge at which the core starts the burst) drops the symbols sampled at
  edges c0+1 to c0+258, exactly 258 consecutive cycles. The symbol sampled at c0+259 is the first that reads the
  new tables. Symbols sampled up to c0 complete with the old tables.
* After ``rst_n``, every symbol is dropped until the first copy completes. A copy cut short by ``rst_n`` leaves
  ``tables_loaded`` clear until a new copy completes.

A symbol and a lane write never meet at a lane SRAM. Because the busy flag and the write enable come from the
same register in the top, a symbol that would meet a write is always one of the dropped ones.

Noise estimator and scale
-------------------------

The estimator sums the nearest distances of all valid decisions of all four lanes. A window closes in the
cycle in which its count of valid decisions reaches 1024 or more, and every decision of that cycle belongs to
it. The window's mean is its sum shifted right by 10 (17 bits). The next window starts empty in the next cycle.
A sequential divider then computes ``min(4095, C / mean)``, truncated, with 4095 for a mean of 0.

The scale is the same in all four lanes at every cycle. Its value is 256 after ``rst_n``.

* Without override, the quotient becomes the scale. LLRs of symbols sampled 17 or more cycles after the symbol
  that closed the window (the last valid decision counted, of any lane) use the new scale, and earlier ones
  the old.
* With override enabled, the scale is the override value from the edge at which the core accepts ``LOAD``, and
  window ends change only the reported mean. Every symbol sampled after the ``LOAD`` transfer has ended uses
  it. Turning override off keeps the current scale until the next window closes. A quotient replaces the scale only
  if override is off both when its window closes and at the edge at which the quotient would load.

Host registers
--------------

The AHB-Lite slave accepts 32-bit word accesses only. A transfer with ``hsize`` other than ``3'b010``, with
``haddr[1:0]`` not zero, to an unmapped address, or a write to a read-only register gets a two-cycle ERROR
response. ``htrans`` IDLE and BUSY get a zero-wait OKAY. Reads of write-only registers return zero.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000 to 0x00C
     - ``COORD0`` to ``COORD3``
     - RW
     - staged coordinate word, ``COORDn`` = bits ``[32n+31:32n]``
   * - 0x010, 0x014
     - ``LABEL0``, ``LABEL1``
     - RW
     - staged label word, ``LABELn`` = bits ``[32n+31:32n]``
   * - 0x018
     - ``COMMIT``
     - W, command
     - ``[7:0]`` region: writes the staged words into both shadow tables at that region
   * - 0x01C
     - ``COPY``
     - W, command
     - any value: starts a copy burst
   * - 0x020
     - ``CONFIG``
     - RW
     - ``[11:0]`` override scale, ``[16]`` override enable
   * - 0x024
     - ``LOAD``
     - W, command
     - any value: loads ``CONFIG`` into the core
   * - 0x030
     - ``STATUS``
     - R, command
     - a fresh snapshot: ``[11:0]`` scale, ``[16]`` override enable, ``[24]`` copy busy (set in a snapshot taken at
       edges c0+1 to c0+258 of a copy), ``[25]`` tables loaded
   * - 0x034
     - ``NOISE``
     - R
     - from the last ``STATUS`` snapshot: ``[16:0]`` last window's mean (0 until a window has closed since
       ``rst_n``), ``[31]`` a window has closed since ``rst_n``
   * - 0x038
     - ``HOST``
     - R
     - ``[0]`` core in reset, as seen on ``hclk``; ``[1]`` a command is in flight

The staging registers and ``CONFIG`` have no reset value; the host writes them before the command that uses them.
``NOISE`` reads zero after ``hresetn`` until the first snapshot.

Commands
--------

A command (a write to ``COMMIT``, ``COPY`` or ``LOAD``, or a read of ``STATUS``) crosses to ``clk`` by a four-phase
request and acknowledge. Its transfer is held with ``hreadyout`` low until the core has acknowledged it, then
ends OKAY (a ``STATUS`` read returns the snapshot). One command is in flight at a time.

* A write to any register at 0x000 to 0x024 (0x000 to 0x028 in revision ECO 2), or a new command, while a
  command is in flight (until the core's acknowledge has fallen again) is held with ``hreadyout`` low until then.
  The staging registers therefore never change while the core may read them.
* The core runs ``COMMIT`` and ``COPY`` only when no copy is reading the shadow tables. While a copy runs, such a
  command is held until the copy has made its last shadow read, then runs. A second ``COPY`` thus starts a
  second burst after the first one's reads, and a ``COMMIT`` during a copy lands after it, so both complete. A held
  command is accepted at edge c0+257 at the earliest. A second copy that starts then keeps ``tables_loaded`` clear and
  the bus busy without a gap.
* ``LOAD`` and ``STATUS`` run at once, also during a copy.
* While the core is in reset (``HOST[0]`` set), every command gets ERROR without a request, and a command in
  flight is withdrawn and gets ERROR. The core acts only on a request that it has seen rise after its own reset
  ended, so a command answered ERROR never runs later. A command can also have run just before the core's reset
  took hold and still get ERROR; the host repeats it.

Resets
------

``rst_n`` resets the ``clk`` domain. It is synchronized (assertion and release) before any flop uses it, so an
assertion at any time leaves every register either in its old state or in its reset state for a whole cycle.
``hresetn`` resets the ``hclk`` domain. Its assertion is synchronized by two flops, and its release acts directly.
Only control state is reset. Data registers keep their values.

.. list-table::
   :header-rows: 1

   * - Event
     - What is seen
   * - ``rst_n`` falls between edges e0 and e1
     - symbols sampled from edge e4 on are dropped; the ``dec_valid`` and ``llr_valid`` registers clear at edge e4,
       so the pins are low in the cycle after e4 and sampled low from e5 on (the results of symbols sampled at e1 to
       e3 are lost); the core's command state and ``tables_loaded`` clear at e3
   * - ``rst_n`` rises between edges r0 and r1
     - the top leaves reset at edge r5 and the lanes at r6; symbols stay dropped until a copy completes
   * - ``hresetn`` low at edges h1 and h2
     - the ``hclk`` domain is in reset from edge h3 on; ``hreadyout`` is high and no transfer is taken
   * - ``hresetn`` high at edge h
     - a transfer whose address phase is sampled at h is accepted
   * - only ``hresetn``
     - the core keeps running, its tables, scale and configuration stay; a command in flight is abandoned and runs
       intact or not at all. In revision ECO 2 the lanes' threshold returns to 4095 (Engineering changes).
   * - only ``rst_n``
     - the host registers stay; commands get ERROR until ``HOST[0]`` clears; decisions in flight, the open window and
       the reported mean are discarded, the override turns off and the scale becomes 256. In revision ECO 2
       ``THRESHOLD`` returns to 4095 (Engineering changes).

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low
     - Reason
   * - ``rst_n``
     - 48 ``clk`` cycles (42.7 ns)
     - the ``hclk`` side must see the core in reset and withdraw a request, and the core's request
       synchronizer must have drained, before the core leaves reset
   * - ``hresetn``
     - 8 ``hclk`` cycles
     - covers its own two-flop assertion and the drain of a core acknowledge

After a ``clk`` reset the host resends ``CONFIG`` with ``LOAD`` and starts a copy; the shadow tables keep
their contents. In shift mode (``test_mode`` high) the asynchronous flops of the ``rst_n`` synchronizer are held out
of reset, and neither reset affects shifting, because every scan flop then takes its scan input.

Engineering changes
-------------------

Two engineering changes follow the base revision. Revision ECO 1 rounds the LLRs, and revision ECO 2 adds a
decision threshold to the rounding of ECO 1. Everything not stated in this section is the same in all three
revisions, the latencies included.

.. list-table::
   :header-rows: 1

   * - Revision
     - LLR after the scaling
     - Decision threshold
   * - base
     - truncated
     - none, 0x028 is unmapped
   * - ECO 1
     - rounded
     - none, 0x028 is unmapped
   * - ECO 2
     - rounded
     - ``THRESHOLD`` at 0x028

ECO 1: LLR rounding
~~~~~~~~~~~~~~~~~~~

The scaled difference is rounded to the nearest integer:

``llr_b = sat(((m(b,1) - m(b,0)) * scale + 2048) >> 12)``

The shift is still arithmetic, so a tie goes toward plus infinity for both signs. The saturation to -31 to +31
acts on the rounded value, so a value that rounds to +32 or -32 gives +31 or -31. The empty-tree rules and the zero
LLRs of a region with no valid candidate are unchanged. Ties go up for negative values too, because the lane adds
2048 to the product before the shift, which needs no correction that depends on the sign.

.. list-table:: Worked values
   :header-rows: 1

   * - ``m(b,1) - m(b,0)``
     - ``scale``
     - Exact value
     - Base
     - ECO 1
   * - 5, -5
     - 2048
     - +2.5, -2.5
     - +2, -3
     - +3, -2
   * - 1, -1
     - 2048
     - +0.5, -0.5
     - 0, -1
     - +1, 0
   * - 1, -1
     - 2047
     - +0.49976, -0.49976
     - 0, -1
     - 0, 0
   * - 1, -1
     - 2049
     - +0.50024, -0.50024
     - 0, -1
     - +1, -1
   * - -13, -12
     - 819
     - -2.60, -2.40
     - -3, -3
     - -3, -2
   * - 61, -61
     - 2048
     - +30.5, -30.5
     - +30, -31
     - +31, -30
   * - 63, -63
     - 2048
     - +31.5, -31.5
     - +31, -31
     - +31, -31
   * - 64, -64
     - 2022
     - +31.59, -31.59
     - +31, -31
     - +31, -31

ECO 2: decision threshold
~~~~~~~~~~~~~~~~~~~~~~~~~

Revision ECO 2 drops a hard decision whose nearest distance ``d`` is above a threshold ``T`` set by the host. A
decision is dropped when ``d[16:5] > T``, that is when ``d > 32T + 31``. Because ``d`` is at most 2 x 255^2 =
130,050, ``d[16:5]`` is at most 4064, and ``T`` = 4095 drops nothing. Each lane compares its own decision, and a
dropped decision changes ``dec_valid`` alone.

.. list-table::
   :header-rows: 1

   * - Output
     - For a dropped decision
   * - ``dec_valid[k]``
     - low in the cycle in which it would have been high
   * - ``dec_data`` of lane k
     - loads the nearest candidate, as for every accepted symbol
   * - Noise estimator
     - counts the decision and its distance as before, so that the estimate is not biased low on noisy links
   * - ``llr_valid``, ``llr_data``
     - unchanged

.. list-table:: Register added in ECO 2
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x028
     - ``THRESHOLD``
     - W
     - ``[11:0]`` threshold ``T``, higher bits ignored. 4095 (0xFFF) while the core is in reset.

``THRESHOLD`` reads zero like the other write-only registers, also in the address phase right after a write to it,
so the host keeps its own copy of ``T``. The register holds 4095 while ``HOST[0]`` is set, and writes to it are
ignored then. ``hresetn`` does not change it. A write to it while a command is in flight is held as given under
Commands.

``LOAD`` takes ``THRESHOLD`` into the core together with ``CONFIG``. If the core accepts ``LOAD`` at edge a, the
lanes take ``T`` at edge a+1. The decisions of symbols sampled at edge a-6 and later are compared with the new
``T``, and those of earlier symbols with the old one. All four lanes switch at the same symbol. An override scale in
the same ``LOAD`` applies from the symbol sampled at edge a-7, one symbol before the threshold.

Both resets return the lanes to 4095, so no decision is dropped after a reset until the next ``LOAD``.

.. list-table::
   :header-rows: 1

   * - Event
     - Threshold
   * - ``rst_n``
     - the lanes compare with 4095 once they are out of reset. ``THRESHOLD`` holds 4095 afterwards, so the next
       ``LOAD`` keeps 4095 unless the host writes the register again.
   * - ``hresetn`` low at ``hclk`` edges h1 and h2
     - the decisions of symbols sampled at c-5 and later are compared with 4095, where c is the first ``clk`` edge
       after h2. ``THRESHOLD`` keeps its value, and the next ``LOAD`` takes it to the lanes again. A ``LOAD`` issued
       after ``hresetn`` has risen always reaches the lanes.
   * - ``hresetn`` falls while a ``LOAD`` is in flight
     - the decisions of symbols sampled before c-5 may see the threshold of that ``LOAD`` or the old one, whether the
       ``LOAD`` ran or not. From c-5 on they see 4095, as above.

Software that never writes ``THRESHOLD`` sends 4095 with every ``LOAD`` and sees the behaviour of revision ECO 1.

In ECO 2 the top drives ``spare_in`` of every lane with ``T`` from the host register on ``[11:0]``, the load
strobe on ``[12]``, the clear on ``[13]`` and zero on ``[15:14]``. The strobe is high for the one cycle before edge
a+1. The clear is the ``hclk`` domain's synchronized ``hresetn``, taken through a two-flop synchronizer on ``clk``
and inverted. ``T`` comes straight from the ``hclk`` register, which holds still from the request of ``LOAD`` to its
acknowledge, and the lanes take it only on the strobe.
