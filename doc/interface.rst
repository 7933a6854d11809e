.. =====================================================================
.. interface.rst
.. Ports, formats, registers and ordering rules of Horehound-PIT
.. =====================================================================

=====================================
Horehound-PIT interface specification
=====================================

Horehound-PIT (``pit_top``) takes host writes that carry T10 Type 1
protection information (PI) in 520-byte sectors and writes them to a
striped set of drives as 4104-byte sectors. It has six identical lanes
(``pit_lane``, instances ``u_lane0`` to ``u_lane5``). This document
states everything that can be seen at the ports and registers of both
levels. A testbench built from it alone can check the design.

1. Conventions
==============

1.1 Numbers and bytes
---------------------

Every stream is 128 bits wide. Byte ``b`` of a beat (``b`` = 0 to 15) is
``tdata[8b+7:8b]``, and byte 0 is the first byte in stream order. A
vector over lanes or drive channels is packed with channel ``i`` in
bits ``[W*i +: W]``. Multi-byte PI fields are sent most significant byte
first, as T10 SBC defines them.

The guard tag is the T10-DIF CRC-16 of the data bytes in stream order,
each byte taken most significant bit first. Its parameters are given
once here.

.. table:: Guard CRC parameters

   ===========  ===========
   Parameter    Value
   ===========  ===========
   Width        16
   Polynomial   0x8BB7
   Seed         0x0000
   Reflection   none
   Final XOR    0x0000
   Check value  0xD0DB over the ASCII string ``123456789``
   ===========  ===========

1.2 Protection information
--------------------------

Eight PI bytes follow each sector's data. The table below gives their
order.

.. table:: PI bytes

   =======  =====================================================
   Bytes    Field
   =======  =====================================================
   0 to 1   guard tag, CRC-16 of the sector's data
   2 to 3   application tag
   4 to 7   reference tag
   =======  =====================================================

A sector whose application tag is 0xFFFF has its guard and reference
tag checks disabled, as in SBC. This holds for host sectors and for old
drive sectors read back for a merge. A drive formatted with PI holds all
ones in every PI byte, so a merge into a formatted sector is accepted.

1.3 Stripe geometry
-------------------

The drive set has ``D`` drives (1 to 6) and a strip of ``S`` host
sectors (a power of two, 8 to 65536), both set in the ``GEOMETRY``
register. A host sector at virtual LBA ``V`` lies on

* strip ``s = V / S`` and offset ``o = V mod S``,
* drive ``d = s mod D`` and row ``r = s / D``,
* physical host-sector address ``H = r * S + o`` on drive ``d``,
* drive sector (physical LBA) ``P = H / 8``, chunk ``c = H mod 8``.

Chunk ``c`` occupies bytes ``512c`` to ``512c + 511`` of the 4096-byte
drive sector, which are beats ``32c`` to ``32c + 31`` on a drive stream.

1.4 Commands and runs
---------------------

A host write command covers ``N`` host sectors (1 to 65536) from virtual
LBA ``V0``. ``V0 + N - 1`` must not exceed ``2^64 - 1``. The dispatcher
divides it into runs, one for each drive that it touches. A run is the
part of the command on one drive, a contiguous range of physical
host-sector addresses ``H0`` to ``H1`` on that drive. Where the command
crosses strips, a run covers one strip of each row of its drive, and its
virtual LBAs jump by ``(D - 1) * S`` at each strip boundary while ``H``
runs on.

The runs of a command are issued in drive order, starting with the drive
of the command's first sector and wrapping from drive ``D - 1`` to drive
0. A command has ``min(D, T)`` runs, where ``T`` is the number of strips
that it touches.

A run's first drive sector is ``P0 = H0 / 8`` and its last is
``P1 = H1 / 8``, so it has ``P1 - P0 + 1`` drive sectors. Its head is
merged when ``H0 mod 8`` is not 0, and its tail is merged when
``H1 mod 8`` is not 7. A merged drive sector takes the chunks that the run
does not cover from the old sector on the drive. A run of one drive
sector that is merged at either end reads that one old sector; a longer
run reads its head sector, then its tail sector, as each is merged. A
run therefore reads 0, 1 or 2 old sectors.

2. Top-level ports
==================

2.1 Clocks, resets and test
---------------------------

The clocks are asynchronous to each other. Each domain has its own
active-low reset. The table below lists them.

.. table:: Clock, reset and test ports

   ================  ====  =====  ===============================================
   Port              Dir   Width  Function
   ================  ====  =====  ===============================================
   ``core_clk``      in    1      core clock, 943 ps (1.06 GHz)
   ``core_rst_n``    in    1      core reset, asynchronous assertion
   ``apb_pclk``      in    1      APB clock, 10 ns
   ``apb_presetn``   in    1      APB reset, asynchronous assertion
   ``jtag_tck``      in    1      TAP clock, 40 ns
   ``jtag_trst_n``   in    1      TAP reset, asynchronous
   ``scan_clk``      in    1      shift clock, 10 ns, used only with ``test_mode``
   ``test_mode``     in    1      1 puts ``scan_clk`` on the core and APB clock roots
                                  and bypasses the reset synchronisers
   ``scan_en``       in    1      1 selects the scan path of every scan flop
   ``scan_in``       in    6      scan chain inputs
   ``scan_out``      out   6      scan chain outputs
   ================  ====  =====  ===============================================

In functional use ``test_mode`` and ``scan_en`` are held at 0 and
``scan_clk`` may be stopped. ``scan_out`` is 0 when ``scan_en`` is 0 in
the RTL, and carries the chains only in the netlist after scan
insertion.

2.2 Host streams
----------------

Each lane has its own AXI4-Stream input from the host DMA. The table
below lists the signals of lane ``i``.

.. table:: Host stream ports (``hst_``)

   ================  ====  =====  ===============================================
   Port              Dir   Width  Function
   ================  ====  =====  ===============================================
   ``hst_tdata``     in    768    data, lane ``i`` in ``[128i +: 128]``
   ``hst_tkeep``     in    96     byte enables, lane ``i`` in ``[16i +: 16]``
   ``hst_tlast``     in    6      last beat of a run
   ``hst_tvalid``    in    6      beat valid
   ``hst_tready``    out   6      beat accepted when high with ``hst_tvalid``
   ================  ====  =====  ===============================================

The host DMA sends the runs of each lane in the order in which they were
issued to that lane. A run's ``N`` host sectors of 520 bytes are packed
without gaps from byte 0 of the run's first beat, in the run's virtual
LBA order. The run takes ``ceil(520 N / 16)`` beats. Every beat has
``tkeep`` = 0xFFFF except the last beat of a run with an odd ``N``,
which has ``tkeep`` = 0x00FF. ``tlast`` is high on the run's last beat
only. A beat whose ``tlast`` or ``tkeep`` differs from this is a
framing error (section 5). The lane counts beats by the run's sector
count, not by ``tlast``.

Eight host sectors take exactly 260 beats, so a lane fed without gaps
delivers one drive sector each 260 cycles.

2.3 Drive write streams
-----------------------

Each drive has one write channel. Channel ``d`` carries the runs whose
drive is ``d``, in the order in which they were issued. The table below
lists the signals.

.. table:: Drive write ports (``dwr_``)

   ================  ====  =====  ===============================================
   Port              Dir   Width  Function
   ================  ====  =====  ===============================================
   ``dwr_tdata``     out   768    data, channel ``d`` in ``[128d +: 128]``
   ``dwr_tkeep``     out   96     byte enables
   ``dwr_tlast``     out   6      last beat of a drive sector, or the abort beat
   ``dwr_tuser``     out   12     ``[2d]`` end of run, ``[2d+1]`` abort
   ``dwr_tvalid``    out   6      beat valid
   ``dwr_tready``    in    6      beat accepted when high with ``dwr_tvalid``
   ================  ====  =====  ===============================================

A drive sector is 257 beats: 256 data beats with ``tkeep`` = 0xFFFF,
then one PI beat with ``tkeep`` = 0x00FF, the drive PI in bytes 0 to 7
and zeros in bytes 8 to 15. The drive PI is the guard over the 4096
bytes, the command's application tag, and the low 32 bits of the drive
sector's physical LBA. ``tlast`` is high on each PI beat. End of run
(``tuser[2d]``) is high on the PI beat of the run's last drive sector.
Both ``tuser`` bits are low on every other beat but the abort beat.

A run that fails a check (section 5) sends every drive sector before
the one that failed, then one abort beat with ``tdata`` = 0,
``tkeep`` = 0x0000, ``tlast`` = 1 and both ``tuser`` bits high. It sends
nothing more of that run. The drive DMA must discard the run's later
sectors and acknowledge the run as usual.

While ``dwr_tready`` is high, the PI beat follows the sector's last data
beat in the next cycle. No drive sector leaves the lane before all of
its chunks are in the lane's buffers and have passed their checks.

2.4 Drive read streams
----------------------

Each drive has one read channel for old sectors. Channel ``d`` carries
the old sectors of the runs whose drive is ``d``, in the order in which
they were issued, and within a run the head sector before the tail
sector. The table below lists the signals.

.. table:: Drive read ports (``drd_``)

   ================  ====  =====  ===============================================
   Port              Dir   Width  Function
   ================  ====  =====  ===============================================
   ``drd_tdata``     in    768    data, channel ``d`` in ``[128d +: 128]``
   ``drd_tkeep``     in    96     byte enables
   ``drd_tlast``     in    6      last beat of an old sector
   ``drd_tvalid``    in    6      beat valid
   ``drd_tready``    out   6      beat accepted when high with ``drd_tvalid``
   ================  ====  =====  ===============================================

An old sector has the 257-beat format of a drive sector, with the PI
read from the drive. The lane counts 257 beats for each old sector,
whatever their ``tlast``. The drive DMA may send it at any time after
the run's descriptor has been issued.

The rate of one drive sector per 260 cycles per lane (section 2.2)
holds for plain and merged sectors, for commands of one run as well as
of several, while the drive DMA's read latency and acknowledgement
latency add up to at most 700 core cycles (660 ns). The read latency is
counted from a run's ``cmd_run`` transfer to the first ``drd_tvalid`` of
its old sector. The acknowledgement latency is counted from the
acceptance of the run's last beat on ``dwr_`` to its ``cmd_ack_valid``.
Commands of one run, each merging one drive sector, set this limit,
because every run holds one of the 32 run slots (section 2.5) from its
``cmd_run`` transfer until its acknowledgement, and each such run reads
a whole old sector before its drive sector can leave. With longer
latencies the next run waits for a free slot and the rate falls.

2.5 Command port
----------------

The command port has four valid/ready channels. A transfer takes place
in a cycle where both valid and ready are high. The table below lists
the fields.

.. table:: Command port (``cmd_``)

   ======================  ====  =====  =========================================
   Port                    Dir   Width  Function
   ======================  ====  =====  =========================================
   ``cmd_req_valid``       in    1      host write command
   ``cmd_req_ready``       out   1
   ``cmd_req_tag``         in    8      command tag, returned with its status
   ``cmd_req_lba``         in    64     first virtual LBA ``V0``
   ``cmd_req_count``       in    16     ``N - 1``
   ``cmd_req_app_tag``     in    16     application tag for the drive PI
   ``cmd_run_valid``       out   1      run descriptor to the DMA
   ``cmd_run_ready``       in    1
   ``cmd_run_id``          out   5      run slot, returned by the acknowledgement
   ``cmd_run_tag``         out   8      tag of the run's command
   ``cmd_run_lane``        out   3      lane that serves the run
   ``cmd_run_drive``       out   3      drive of the run
   ``cmd_run_vlba``        out   64     virtual LBA of the run's first host sector
   ``cmd_run_hcount``      out   16     host sectors in the run, minus 1
   ``cmd_run_plba``        out   64     ``P0``, first drive sector
   ``cmd_run_dcount``      out   14     drive sectors in the run, minus 1
   ``cmd_run_offset``      out   3      ``H0 mod 8``
   ``cmd_run_head``        out   1      head sector is merged (old sector read)
   ``cmd_run_tail``        out   1      tail sector is merged and is not the head
   ``cmd_ack_valid``       in    1      the run's writes are on the drive
   ``cmd_ack_ready``       out   1
   ``cmd_ack_id``          in    5      run slot from ``cmd_run_id``
   ``cmd_sts_valid``       out   1      command completion
   ``cmd_sts_ready``       in    1
   ``cmd_sts_tag``         out   8      tag from ``cmd_req_tag``
   ``cmd_sts_status``      out   5      failures of the command (section 5), 0 for success
   ======================  ====  =====  =========================================

``cmd_run_head`` and ``cmd_run_tail`` together say which old sectors the
DMA reads: ``P0`` when ``cmd_run_head`` is 1, and ``P0 + dcount`` when
``cmd_run_tail`` is 1. For a run of one drive sector merged at either
end, ``cmd_run_head`` is 1 and ``cmd_run_tail`` is 0.

The DMA must send ``cmd_ack`` for a run only after all of the run's
drive sectors written on ``dwr_`` are on the drive, and only after the
run's last beat (end of run or abort) has been accepted. An
acknowledgement of a slot that holds no issued run is ignored. An
acknowledgement is taken for the run that holds the slot when it
arrives, so the DMA must send exactly one for each run.

A command's status is sent after every run of it has been acknowledged.
Commands complete in any order, so the order of ``cmd_sts`` transfers is
free. The block holds at most 32 open commands and 32 unacknowledged
runs. A command is open from its ``cmd_req`` transfer to its ``cmd_sts``
transfer, and ``cmd_req_ready`` stays low while 32 are open.

A lane has a free run slot while fewer than four of its runs wait for
ingress. A run waits for ingress until the lane has taken every host
beat of its earlier runs. While ``cmd_run_ready`` is high, a lane that
may take the next run has a free run slot (a home lane of its drive, or
the lane planned for the run while fewer lanes than drives are enabled,
section 7),
no hazard holds the next run, fewer than 16 earlier runs of its drive
have a last beat not yet accepted on ``dwr_``, and, for a run that
reads old sectors, fewer than 16 earlier runs of its drive read old
sectors that their lanes have not yet taken, a descriptor follows the previous one within 30 cycles, or
40 when the run is merged at both ends, as long as runs are waiting to
be issued. A command that reaches an idle dispatcher, with
no run waiting, gets its first descriptor within 40 cycles of its
``cmd_req`` transfer, or 48 when that run is merged at both ends, the
time to divide its strip numbers and check its hazards.

2.6 Completion bus
------------------

The drive DMA's completion bus crosses the block. The table below lists
it.

.. table:: Completion bus

   ============  ====  =====  =================================================
   Port          Dir   Width  Function
   ============  ====  =====  =================================================
   ``cpl_in``    in    544    sampled on every ``core_clk`` edge, west edge
   ``cpl_out``   out   544    ``cpl_in`` delayed by exactly six cycles, east edge
   ============  ====  =====  =================================================

The bus has no valid signal and is not reset. Its stages run during
reset, so ``cpl_out`` is known six cycles after ``core_clk`` starts.

2.7 APB4 slave
--------------

The register interface is an APB4 slave on ``apb_pclk``. The table
below lists its ports.

.. table:: APB ports (``apb_``)

   =================  ====  =====  ============================================
   Port               Dir   Width  Function
   =================  ====  =====  ============================================
   ``apb_psel``       in    1
   ``apb_penable``    in    1
   ``apb_pwrite``     in    1
   ``apb_paddr``      in    12     byte address, bits ``[1:0]`` ignored
   ``apb_pwdata``     in    32
   ``apb_pstrb``      in    4      byte strobes of a write
   ``apb_prdata``     out   32
   ``apb_pready``     out   1
   ``apb_pslverr``    out   1
   =================  ====  =====  ============================================

Every register is held in the core domain. Each access crosses into it
by a four-phase request and acknowledge handshake, so an access takes
several ``apb_pclk`` cycles of wait states. A new request is raised only
after the acknowledgement of the previous one has fallen. While the core
domain is in reset, an access ends after one wait state with
``apb_pslverr`` = 1 and ``apb_prdata`` = 0 and has no effect. The APB
side sees the core reset through two ``apb_pclk`` stages, so an access
that starts within three ``apb_pclk`` cycles after ``core_rst_n`` rises
can still end that way.

2.8 TAP
-------

The TAP is an IEEE 1149.1 controller on ``jtag_tck``, cleared
asynchronously by ``jtag_trst_n``. It has no boundary register. The
table below lists its ports.

.. table:: TAP ports (``jtag_``)

   =================  ====  =====  ============================================
   Port               Dir   Width  Function
   =================  ====  =====  ============================================
   ``jtag_tms``       in    1      sampled on the rising edge of ``jtag_tck``
   ``jtag_tdi``       in    1      sampled on the rising edge of ``jtag_tck``
   ``jtag_tdo``       out   1      changes on the falling edge of ``jtag_tck``
   ``jtag_tdo_en``    out   1      high while in Shift-IR or Shift-DR
   =================  ====  =====  ============================================

3. TAP instructions
===================

The instruction register has 4 bits and captures 0b0001. Test-Logic-Reset
loads IDCODE. The table below lists the instructions. Every other code
selects the bypass register.

.. table:: TAP instructions

   ======  ===============  ======  ==========================================
   Code    Name             DR      Function
   ======  ===============  ======  ==========================================
   0x1     ``IDCODE``       32      captures the identification below
   0x8     ``BIST_START``   1       Update-DR with bit 0 = 1 requests a memory
                                    BIST start; captures 0
   0x9     ``BIST_STATUS``  52      captures the status below
   0xF     ``BYPASS``       1       captures 0
   ======  ===============  ======  ==========================================

Data registers shift least significant bit first. The ``IDCODE``
register captures the fields in the table below.

.. table:: IDCODE data register

   ==========  ==================  ============
   Bits        Field               Value
   ==========  ==================  ============
   31 to 28    version             0x2
   27 to 12    part number         0x00A7
   11 to 1     manufacturer        0x000
   0           fixed               1
   31 to 0     whole register      0x200A7001
   ==========  ==================  ============

The ``BIST_STATUS`` register captures the fields in the table below.

.. table:: BIST_STATUS data register

   ==========  ===================================================
   Bits        Field
   ==========  ===================================================
   0           running
   1           done, set when a run ends, cleared at a new start
   2           refused, the last start request was refused
   3           pass, done with no fail bit set
   51 to 4     fail bit of macro ``m`` of lane ``l`` at ``4 + 8l + m``
   ==========  ===================================================

The macros of a lane are numbered as in section 6.2.

4. Registers
============

The table below is the register map. Addresses are byte offsets.
An access to any other address ends with ``apb_pslverr`` = 1 and reads
0. Writes to RW registers honour ``apb_pstrb``.

.. table:: Register map

   ======  ==================  ====  ===========  ====================================
   Offset  Name                Type  Reset        Fields
   ======  ==================  ====  ===========  ====================================
   0x00    ``ID``              RO    0x50495401   block identifier
   0x04    ``GEOMETRY``        RW    0x00000306   ``[2:0]`` drive count ``D``,
                                                  ``[12:8]`` strip size ``log2 S``
   0x08    ``LANE_EN``         RW    0x0000003F   ``[5:0]`` lane enables
   0x0C    ``STATUS``          RO    see below    ``[0]`` a command is open,
                                                  ``[1]`` BIST running, ``[2]`` BIST done,
                                                  ``[3]`` BIST refused, ``[4]`` BIST pass,
                                                  ``[13:8]`` lane idle,
                                                  ``[21:16]`` open commands
   0x10    ``BIST_FAIL0``      RO    0            fail bits of lanes 0 to 3 at ``8l + m``
   0x14    ``BIST_FAIL1``      RO    0            fail bits of lanes 4 and 5 at ``8(l-4) + m``
   0x20    ``ERR_HOST_GUARD``  RC    0            runs aborted for a host guard error
   0x24    ``ERR_HOST_REF``    RC    0            runs aborted for a host reference tag error
   0x28    ``ERR_OLD_GUARD``   RC    0            runs aborted for an old guard error
   0x2C    ``ERR_OLD_REF``     RC    0            runs aborted for an old reference tag error
   0x30    ``ERR_FRAMING``     RC    0            runs aborted for a framing error
   ======  ==================  ====  ===========  ====================================

Bits that the map does not list read 0, and writes to them are ignored.

``STATUS`` reads 0x00003F00 after reset. ``STATUS[0]`` is set, and
``GEOMETRY`` writes are refused, from the core cycle after a command's
``cmd_req`` transfer until the core cycle after its ``cmd_sts``
transfer. The count in ``[21:16]`` includes the command from one core
cycle later than ``[0]`` and until the core cycle after its ``cmd_sts``
transfer, as ``[0]``. A lane running BIST reads idle in ``[13:8]``
unless it holds a run. A read returns the state in the core cycle in
which the core side performs the access. A write to a read-only register
is ignored and ends without an error. The error counters are 16 bits
wide in bits ``[15:0]`` and stop at 0xFFFF. Type RC means that any write
clears the counter, whatever ``apb_pstrb`` holds. A clear and an
increment in the same core cycle leave the counter at 0.

A write to ``GEOMETRY`` is refused with ``apb_pslverr`` = 1, and the
register is unchanged, while a command is open, while BIST runs, or when
the drive count is 0 or over 6 or the strip size is under 3 or over 16.
The drive count and strip size are judged as the write would leave them,
with the bytes that ``apb_pstrb`` leaves out unchanged. A write to
``LANE_EN`` takes effect for runs issued after it. Runs already issued
to a lane that is then disabled complete on it.

5. Checks and errors
====================

Each lane checks every host sector and every old sector that it
receives. The table below lists the checks and the bit of the run
status that each one sets.

.. table:: Checks

   ===  =================  ======================================================
   Bit  Check              Failing case
   ===  =================  ======================================================
   0    host guard         CRC of the host sector's 512 bytes is not its guard
   1    host reference     reference tag is not the low 32 bits of its virtual LBA
   2    old guard          CRC of the old sector's 4096 bytes is not its guard
   3    old reference      reference tag is not the low 32 bits of its physical LBA
   4    framing            a host or old beat has a ``tlast`` or ``tkeep`` that
                           differs from section 2.2 or 2.4
   ===  =================  ======================================================

Bits 0 to 3 are not checked for a sector whose application tag is
0xFFFF. The old sector's chunks are merged in any case.

A framing error on a beat is charged to the drive sector of the beat's
first byte. The beat that carries the PI of an even host sector and the
first 8 bytes of the next sector is therefore charged to the even
sector's drive sector.

A run is aborted at its first failing drive sector, counted in drive
sector order. Its status is the set of failures found in the host
sectors and the old sector of that drive sector. The lane sends the
abort beat in place of that sector, then takes and drops the rest of the
run's host beats and old sectors without further checks. Each register
counter of a bit that is set in an aborted run's status counts up by one
between the run's ``cmd_run`` transfer and 8 core cycles after its abort
beat is accepted on ``dwr_``. The command's status (``cmd_sts_status``)
is the OR of its runs' statuses.

6. Memory BIST
==============

6.1 Start and refusal
---------------------

A start request comes from the TAP instruction ``BIST_START``. It is
accepted only when no command is open, the command queue is empty and
every lane is idle. A request at any other time is refused. It sets the
refused bit and has no other effect. An accepted start clears done,
refused, pass and every fail bit. A start decided in core cycle ``c``
runs from cycle ``c + 1``. ``hst_tready`` and ``drd_tready`` are low
from then for 2,564 core cycles, and ``cmd_req_ready`` is low from cycle
``c + 2`` until BIST is done, so a command can still be taken in cycle
``c + 1``. That command's runs are issued, and their streams wait until
BIST is done. The block takes no other command until then.

All lanes run March C- on their eight macros in parallel, at core
speed, with solid backgrounds: up or down w0, up (r0, w1), up (r1, w0),
down (r0, w1), down (r1, w0), up or down r0, with N = 256 words. A macro
whose read data differs from the expected word at any read sets its
fail bit. The outcome of a start request, running or refused, is seen
in the status registers within three ``jtag_tck`` cycles after the TAP
leaves Update-DR. The status is seen in the ``BIST_STATUS`` data
register and the ``STATUS``, ``BIST_FAIL0`` and ``BIST_FAIL1``
registers.

A lane that fails BIST is fenced off by clearing its bit in
``LANE_EN``. The block then keeps working on the other lanes.

The TAP holds a start request until it sees the core domain's
acknowledgement, and it holds one more start behind that one. Further
starts while both are held are merged into the second. A start that the
TAP holds when ``jtag_trst_n`` falls is either decided as usual or
dropped. A start requested while the core domain is in reset
(``core_rst_n`` low, or its synchroniser not yet released) is therefore
neither accepted nor refused during the reset, and ``BIST_STATUS``
captures 0 meanwhile. The same holds for a start whose acknowledgement a
core reset clears before the TAP has seen it. Cycles after the reset are
counted from cycle 1, the first in which ``cmd_req_ready`` is high. The
held start is decided in cycle 2 by the rule above, and its outcome is
seen in ``STATUS`` from cycle 3 and in ``BIST_STATUS`` within three
``jtag_tck`` cycles after the reset ends. The table below gives the
outcome by the cycle from which a command is presented.

.. table:: Start held over a core reset

   ======================  ========  ==========================================
   Command presented from  Start     Command
   ======================  ========  ==========================================
   no command              runs
   cycle 1 or 2            refused   taken in that cycle and served
   cycle 3                 runs      taken in cycle 3, streams wait until done
   cycle 4 or later        runs      taken after BIST is done
   ======================  ========  ==========================================

A second start held in the same reset is decided a few ``jtag_tck``
cycles after the first. After a first start that runs it is refused, so
``STATUS`` shows running and refused, and then done, refused and pass
after a passing run.

6.2 Macro numbering
-------------------

Each lane has four 4 KB buffers, each made of two ``fakeram_256x64``
macros for the low and high 64 bits of a beat. The table below gives
their numbering, which the fail bits use.

.. table:: Lane macros

   ======  =================  ==========================================
   Number  Wrapper instance   Use
   ======  =================  ==========================================
   0       ``u_buf_a0_lo``    assembling buffer 0, ``tdata[63:0]``
   1       ``u_buf_a0_hi``    assembling buffer 0, ``tdata[127:64]``
   2       ``u_buf_a1_lo``    assembling buffer 1, ``tdata[63:0]``
   3       ``u_buf_a1_hi``    assembling buffer 1, ``tdata[127:64]``
   4       ``u_buf_o0_lo``    old-data buffer 0, ``tdata[63:0]``
   5       ``u_buf_o0_hi``    old-data buffer 0, ``tdata[127:64]``
   6       ``u_buf_o1_lo``    old-data buffer 1, ``tdata[63:0]``
   7       ``u_buf_o1_hi``    old-data buffer 1, ``tdata[127:64]``
   ======  =================  ==========================================

7. Ordering rules
=================

The table below gives the outcome wherever two requests meet on one
resource.

.. table:: Ordering rules

   ==================================  ==========================================
   Case                                Outcome
   ==================================  ==========================================
   two runs on one drive               served in issue order on ``dwr_`` and
                                       ``drd_``
   a merged sector of a new run lies   the new run and every later run wait until
   in the range ``P0`` to ``P1`` of    the earlier run is acknowledged, so the old
   any unacknowledged run on the       read sees the earlier write
   same drive
   two runs in one lane                ingress and egress in issue order
   completion of several commands      order free
   APB access and core update of one   the core domain serialises them: an APB
   register                            clear of a counter wins over an increment
                                       in the same cycle
   ``GEOMETRY`` write while a          refused, ``apb_pslverr`` = 1
   command is open
   BIST start during traffic           refused, traffic is not disturbed
   BIST start during a core reset      held by the TAP and decided after the
                                       reset (section 6.1)
   command in the first cycle of a     taken, its streams wait until BIST is
   BIST run                            done
   ``LANE_EN`` cleared for a lane      issued runs complete on it, no new run
   with open runs                      is issued to it
   all lanes disabled                  runs wait until a lane is enabled
   ``cmd_req`` while 32 commands are   ``cmd_req_ready`` stays low, and the
   open                                command waits on the port until a
                                       ``cmd_sts`` transfer frees an entry
   two acknowledgements of one slot    the second is ignored
   in a row
   an acknowledgement of a run whose   kept, but the run's slot is not reused and
   last beat has not been accepted on  its command's status is not sent before
   ``dwr_`` (section 2.5 forbids it)   the last beat is accepted
   an old sector that arrives after    taken and dropped, and the lane reads idle
   its run was aborted                 at most 700 core cycles after it has taken
                                       the run's last beat and its abort beat has
                                       been accepted
   host beats for a lane with no run   two beats are taken and held and
   waiting for ingress                 ``hst_tready`` then stays low. They start
                                       the next run issued to that lane
   old-sector beats on a drive         two beats are taken and held and
   channel with no issued run that     ``drd_tready`` then stays low. They start
   reads from it                       the next old sector read from that drive
   ``LANE_EN`` write while a           the waiting run keeps its ``cmd_run_lane``
   descriptor waits on ``cmd_run``     and completes there. A descriptor first
                                       presented after the write's ``apb_pready``
                                       goes to an enabled lane
   ``GEOMETRY`` write in the core      the write takes effect, and the command is
   cycle of a ``cmd_req`` transfer     divided with the new geometry
   BIST start decided in the core      refused, and the command is served (cycle
   cycle of a ``cmd_req`` transfer     2 in section 6.1)
   BIST start while BIST runs          refused, and the run goes on to its own
                                       result. After a passing run ``STATUS``
                                       shows done, refused and pass
   read of an error counter and a      each access takes effect in one core
   later write to it while runs abort  cycle. The read returns the count before
                                       that cycle's increments, and increments
                                       between the two accesses are counted by
                                       neither
   aborted runs of several lanes in    each is counted, so a counter can rise by
   one core cycle                      up to six in one cycle
   ==================================  ==========================================

The dispatcher chooses the lane of each run from the enabled lanes with
a free run slot. The rank of an enabled lane is the number of enabled
lanes below it. The home lanes of drive ``d`` are the enabled lanes
whose rank modulo ``D`` is ``d``, which is lane ``d`` alone with six
drives and every lane enabled. While at least ``D`` lanes are enabled,
every drive has a home lane, and a run goes to a home lane of its drive
with a free run slot, or waits until one has a free run slot. Where
several home lanes may take a run, they are taken round robin, and the
round-robin order is free for a testbench, which must follow
``cmd_run_lane``.

While fewer than ``D`` lanes are enabled, the dispatcher plans the runs
in rounds of one drive sector. Each lane and each drive has the round
from which it is free, all 0 after a reset. A run of ``n`` drive sectors
goes to the enabled lane free first (lowest round, then lowest lane
number) among those free no earlier than the run's drive. If every
enabled lane is free earlier than the drive, it goes to the lane free
last (highest round, then highest lane number). The run starts at the
later of the two rounds, and the lane and the drive are then free from
that start plus ``n``, where ``n`` counts as at most 3. A lane that is
not enabled is taken as free from the run's start. Rounds count modulo
16 and compare as signed 4-bit differences. The run waits until its
lane has a free run slot.

Each lane holds up to eight issued runs: four
that wait for ingress, one in ingress, and up to three that have
finished ingress and wait for egress or are in it. Runs are issued in
order. A run that waits (merge hazard, no lane that may take it with a
free run slot, no free run slot of the 32, 16 earlier runs of its drive
whose last beat has not been accepted on ``dwr_``, or, for a run that
reads old sectors, 16 earlier runs of its drive that read old sectors
whose lanes have not yet taken all of them) holds back every later run.

8. Resets
=========

8.1 Reset domains
-----------------

Each reset is asserted asynchronously. The core and APB resets pass
through two-stage synchronisers whose output falls with the pin and
rises on the second clock edge after the pin is released. Every other
flip-flop resets synchronously on that output, but for the core domain's
port enables, which it clears directly. Every ready and valid output,
and ``apb_pready``, is forced low while the output of its domain's
synchroniser is low, so no port accepts or offers a transfer while the
logic behind it is in reset. The ready and valid outputs of the host,
drive and command ports open on the core edge after the core
synchroniser's output rises. The table below states what a
reset of one domain alone does.

.. table:: Reset of one domain

   ================  ============================================================
   Reset             Effect
   ================  ============================================================
   ``core_rst_n``    clears the dispatcher, the command and run tables, every
                     lane, the switches, the registers (to their reset values)
                     and the BIST control. Open commands are lost and get no
                     status. APB accesses end with an error until it is over.
                     The TAP is not affected and captures the reset status.
   ``apb_presetn``   clears the APB side of the handshake. An access in
                     progress is dropped. The core side ends the handshake
                     on its own, and the registers keep their values.
   ``jtag_trst_n``   puts the TAP into Test-Logic-Reset with IDCODE selected.
                     A running BIST goes on and its result is kept.
   ================  ============================================================

8.2 Minimum lengths
-------------------

The table below gives each reset's minimum length. It covers the
synchroniser and every pipeline and handshake that the reset must clear.

.. table:: Minimum reset lengths

   ================  ===========================================================
   Reset             Minimum low time
   ================  ===========================================================
   ``core_rst_n``    50 ns with ``core_clk`` and ``apb_pclk`` running (47 core
                     cycles and 5 APB cycles), so that the APB side sees the
                     reset and drops any request before the core side leaves it
   ``apb_presetn``   50 ns with ``apb_pclk`` and ``core_clk`` running, so that the
                     core side sees the request fall and ends its handshake
   ``jtag_trst_n``   10 ns, with ``jtag_tck`` running or stopped
   ================  ===========================================================

An access in the first cycle after a reset ends is accepted.

9. Lane partition ports
=======================

The ports of ``pit_lane`` are given here for the top and the
partition's own timing. All are on ``core_clk``. The lane's
``core_rst_n`` is already synchronised and is sampled synchronously.

.. table:: Lane ports

   =====================  ====  =====  ========================================
   Port                   Dir   Width  Function
   =====================  ====  =====  ========================================
   ``core_clk``           in    1      core clock, ``scan_clk`` in shift
   ``core_rst_n``         in    1      synchronised core reset
   ``scan_en``            in    1
   ``test_mode``          in    1
   ``scan_in``            in    8
   ``scan_out``           out   8
   ``run_valid``          in    1      run descriptor from the dispatcher
   ``run_ready``          out   1      a run slot is free
   ``run_id``             in    5
   ``run_vlba``           in    32     low 32 bits of the first virtual LBA
   ``run_plba``           in    32     low 32 bits of ``P0``
   ``run_offset``         in    3      ``H0 mod 8``
   ``run_hcount``         in    16     ``N - 1`` of the run
   ``run_app_tag``        in    16
   ``run_strip_log2``     in    5      ``log2 S``
   ``run_drive_count``    in    3      ``D``
   ``done_valid``         out   1      one-cycle pulse when a run ends
   ``done_id``            out   5
   ``done_status``        out   5      section 5
   ``lane_idle``          out   1      no run is held
   ``hst_tdata``          in    128    host stream from the top's slice
   ``hst_tkeep``          in    16
   ``hst_tlast``          in    1
   ``hst_tvalid``         in    1
   ``hst_tready``         out   1
   ``dwr_tdata``          out   128    drive write stream to the switch
   ``dwr_tkeep``          out   16
   ``dwr_tlast``          out   1
   ``dwr_tuser``          out   2      ``[0]`` end of run, ``[1]`` abort
   ``dwr_tvalid``         out   1
   ``dwr_tready``         in    1
   ``drd_tdata``          in    128    old sectors from the switch
   ``drd_tkeep``          in    16
   ``drd_tlast``          in    1
   ``drd_tvalid``         in    1
   ``drd_tready``         out   1
   ``bist_start``         in    1      one-cycle start pulse
   ``bist_busy``          out   1
   ``bist_done``          out   1      held from the end of a run to the next start
   ``bist_fail``          out   8      section 6.2, held with ``bist_done``
   ``cpl_in``             in    544
   ``cpl_out``            out   544    ``cpl_in`` one cycle later
   =====================  ====  =====  ========================================

The lane raises ``done_valid`` in the cycle after the one in which its
run's last beat (end of run or abort) is accepted on ``dwr_``, and
``lane_idle`` stays low until that beat is accepted. ``run_ready`` is high while
fewer than four runs wait for ingress. ``drd_tready`` is low while no
held run still expects an old sector. ``lane_idle`` stays low after an
abort until the run's remaining host beats and old sectors have been
taken and dropped. While ``bist_busy`` is high the lane also holds
``hst_tready`` and ``drd_tready`` low. It takes a run
descriptor only while ``run_ready`` is high and it is not in reset. Its
virtual LBA walk jumps by ``(D - 1) * S`` where the physical
host-sector address ``8 * run_plba + run_offset + i`` of the run's
host sector ``i`` is a multiple of ``S`` and ``i`` is not 0.
