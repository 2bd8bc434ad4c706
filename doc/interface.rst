.. ============================================================================
.. interface.rst : ports, registers and access rules of gorzow_pcc
.. ============================================================================

============================
gorzow_pcc interface
============================

1 Ports
=======

Every signal port starts with the prefix of its edge. Table 1 lists the ports
with their func-mode budgets, as minimum and maximum delay against the mean
clock arrival at the registers. In shift mode the scan ports have 0 to 10 ns
of the 40 ns period.

=====  ==========================  ===  ========  ===============  ==========================================
Edge   Port                        Dir  Clock     Budget (ns)      Function
=====  ==========================  ===  ========  ===============  ==========================================
North  n_comp_i[11:0]              in   core_clk  -0.2 / 3.1       composite I
North  n_comp_q[11:0]              in   core_clk  -0.2 / 3.1       composite Q
North  n_comp_valid                in   core_clk  -0.2 / 3.1       one clock in every 8
North  n_ts[31:0]                  in   core_clk  -0.2 / 3.1       timestamp, +1 per sample
South  s_comp_i[11:0]              out  core_clk  -0.5 / 3.1       composite I after cancelling
South  s_comp_q[11:0]              out  core_clk  -0.5 / 3.1       composite Q after cancelling
South  s_comp_valid                out  core_clk  -0.5 / 3.1       n_comp_valid, 4 clocks later
South  s_ts[31:0]                  out  core_clk  -0.5 / 3.1       timestamp of the sample
West   core_clk                    in                              core clock, 115 MHz
West   core_rst_n                  in             asynchronous     core reset, active low
West   w_desc_tdata[63:0]          in   core_clk  0 / 3.9          descriptor
West   w_desc_tvalid               in   core_clk  0 / 3.9
West   w_desc_tready               out  core_clk  0 / 3.9
West   w_ref_tdata[31:0]           in   core_clk  0 / 3.9          reference word (Q 31:16, I 15:0)
West   w_ref_tvalid                in   core_clk  0 / 3.9
West   w_ref_tlast                 in   core_clk  0 / 3.9          last word of a packet
West   w_ref_tready                out  core_clk  0 / 3.9
East   e_stat_valid                out  core_clk  0 / 4.3          one clock per status beat
East   e_stat_data[63:0]           out  core_clk  0 / 4.3          status beat
East   ctrl_clk                    in                              control clock, 50 MHz
East   ctrl_rst_n                  in             asynchronous     control reset, active low
East   e_reg_req                   in   ctrl_clk  0 / 9.0          request, held until e_reg_ack
East   e_reg_write                 in   ctrl_clk  0 / 9.0          1 for a write
East   e_reg_addr[7:0]             in   ctrl_clk  0 / 9.0          byte address, multiple of 4
East   e_reg_wdata[31:0]           in   ctrl_clk  0 / 9.0          write data
East   e_reg_ack                   out  ctrl_clk  0 / 9.0          high for one clock
East   e_reg_rdata[31:0]           out  ctrl_clk  0 / 9.0          read data, valid with e_reg_ack
East   scan_en                     in             shift only       scan shift enable
East   test_mode                   in             shift only       reset bypass and scan
East   scan_in[11:0]               in   both      0 / 10 (shift)   chains 0 to 10 core_clk, 11 ctrl_clk
East   scan_out[11:0]              out  both      0 / 10 (shift)
=====  ==========================  ===  ========  ===============  ==========================================

The south ports carry the north ports' signals at the same x offsets and on
the same layer, so that one instance's south pins abut the next one's north
pins. Every north input and every south output is registered at the pin.

In func mode scan_en and test_mode are held at 0.

2 Streams
=========

The descriptor and reference feeds are AXI4-Stream: a word transfers on a
clock edge with tvalid and tready both high. Neither tready depends
combinationally on tvalid. The formats and the pairing of packets with
descriptors are given in the specification, section 4. The status port has
no back-pressure. e_stat_data holds the last beat between beats, and is zero
from edge 0 of core_rst_n (specification, section 2) until the first beat
after the reset.

The composite has no back-pressure either. n_comp_valid is high for one clock
in every 8, and n_ts increases by one for each sample. Section 3 of the
specification says what happens when it does not. n_comp_i, n_comp_q and
n_ts are read only in the clock of n_comp_valid. s_comp_i, s_comp_q and s_ts
carry a sample, with its timestamp, only in the clock in which s_comp_valid
is high, 4 clocks after it entered; in the other clocks they are free.

3 Register port
===============

3.1 Handshake
-------------

The host holds e_reg_req, e_reg_write, e_reg_addr and e_reg_wdata until
e_reg_ack is high for one clock. e_reg_rdata is valid in that clock and zero
otherwise. The port takes a request when e_reg_req is high and e_reg_ack was
low in the previous clock, so the host may present the next request in the
clock after the acknowledge. e_reg_ack follows within 4 ctrl_clk clocks.

From edge 0 of ctrl_rst_n until its release (specification, section 2), no
request is taken and e_reg_ack stays low. e_reg_ack and e_reg_rdata fall
only after a ctrl_clk edge, also when the reset asserts. A request that the
host raises in the first clock after the reset ends is held and taken then.

3.2 Registers
-------------

Table 2 lists the registers. Bits not named read as zero and ignore writes.
An address not listed reads as zero and ignores writes, and is acknowledged
like any other. The address is decoded on all 8 bits. IND_CMD reads as zero,
and writes to read-only registers are ignored.

=======  ============  ====  ============  ================================================
Address  Name          Type  Reset         Fields
=======  ============  ====  ============  ================================================
0x00     ID            RO    0x5043_00NN   NN = NUM_TAPS
0x04     CTRL          RW    0x0000_0003   0 cancel_en, 1 adapt_en
0x08     STATUS        RO    \-            0 core_ready, 1 ind_busy, 2 ind_error
0x0C     IND_ADDR      RW    0x0000_0000   8:0 word, 14:12 memory
0x10     IND_WDATA_LO  RW    0x0000_0000   write data 31:0
0x14     IND_WDATA_HI  RW    0x0000_0000   write data 63:32
0x18     IND_CMD       WO    \-            0 write (1) or read (0); a write starts the access
0x1C     IND_RDATA_LO  RO    0x0000_0000   read data 31:0 of the last completed read
0x20     IND_RDATA_HI  RO    0x0000_0000   read data 63:32
=======  ============  ====  ============  ================================================

Memory numbers 0 to 3 select reference banks 0 to 3, 4 the tap store and 5
the slot store. Memories 6 and 7 do not exist. The reference banks are 32 bits
wide: a write takes IND_WDATA_LO and a read returns zero in IND_RDATA_HI. The
slot store has 64 words, so word bits 8:6 must be zero for memory 5.

A write of CTRL sends cancel_en and adapt_en to the core through a
handshake. The core's copy takes them at the third or fourth core_clk edge
after the acknowledge clock, or later while an earlier send is still in
progress. The core samples its copy at each burst's load instant, and the
values apply to that whole burst. With cancel_en 0 the burst is still
estimated but nothing is subtracted. With adapt_en 0 the burst is estimated
and reported but its write-back is skipped.

The core's copy resets to 1 and 1 with core_rst_n, and ctrl_rst_n returns
CTRL to its reset value. The register bank therefore sends CTRL to the core
again each time either reset ends: after core_rst_n once core_ready rises,
and after ctrl_rst_n as soon as the bank leaves reset, or at core_ready if
the core is still initializing. CTRL as read is then the value in effect for
every burst loaded after the send. A burst whose load instant is within 15
core clocks after core_ready rises (16 at 125 MHz) can still take 1 and 1.
A burst loaded while ctrl_rst_n is low, or within 16 core clocks after it
rises (17 at 125 MHz), can still take the copy from before the ctrl reset.
The specification (section 9.1) derives these windows.

A CTRL write cut by ctrl_rst_n is lost. Bursts loaded before the send may
take it, and the core then takes 1 and 1. A CTRL write cut by core_rst_n
stays in CTRL and reaches the core after the reset, by the send at
core_ready at the latest.

In release 1.2 the bank sent CTRL only when it was written. After ctrl_rst_n
alone the core kept the values last written, or those of a write cut by the
reset, while CTRL read 3. After core_rst_n alone the core ran with 1 and 1
while CTRL read the values last written. Both lasted until the next CTRL
write.

3.3 Indirect access
-------------------

A write to IND_CMD starts one SRAM access with the address and data held in
IND_ADDR and IND_WDATA. STATUS.ind_busy is set until the access completes,
and then a read updates IND_RDATA. A write, or a command that fails, leaves
IND_RDATA unchanged. The access fails, with STATUS.ind_error set
and, except where said, no effect on any memory, when:

- STATUS.core_ready is 0 when the command is written, or the core is in reset
  or initializing when it takes the command;
- core_rst_n asserts while the command is outstanding. The command then
  ends with ind_busy clear and ind_error set, and the core does not execute
  it after the reset. Whether the access reached its SRAM before the reset
  is not known; the initialization pass clears tap words and slot records
  (specification, section 2);
- the memory number is 6 or 7, or the word is past the end of the slot store.

A write to IND_CMD while ind_busy is set is ignored. Writing IND_CMD clears
ind_error. STATUS.core_ready is the core's ready bit through a synchronizer.

The core performs the access when its SRAM is free, after every load,
write-back, initialization, interpolator read and reference write that wants
the same macro in that clock. The feed writes each reference bank at most once
in four words, and the interpolator reads in at most five clocks of any eight,
so a reference bank access waits at most 7 core clocks. An access takes at most
100 core clocks plus the crossing in each direction while bursts run back to
back. ind_busy rises at the ctrl_clk edge at which the IND_CMD write's
e_reg_ack rises, and the request crosses at the next edge, or, for a command
written just after the previous one ended, at the fifth ctrl_clk edge after
that one's ind_busy cleared at the latest. The core takes it in the clock
after the second core_clk edge after that (the third if a synchronizer
resolves late) and acknowledges within 100 core clocks of taking it, and
ind_busy clears at the third ctrl_clk edge after the acknowledge (the
fourth if late). When the request crosses at the next edge, that is at most
5 ctrl_clk and 103 core_clk periods from the write's acknowledge to ind_busy
clear, 996 ns at 115 MHz and 924 ns at 125 MHz.

4 Outcomes of meeting requests
==============================

Table 3 gives the outcome wherever two requests can meet on one address or
resource.

=============================================  ===================================================================
Requests                                       Outcome
=============================================  ===================================================================
Load and write-back of the same slot           The write-back that started first finishes; a load whose store
                                               phase starts first reads the old words. Specification, section 4.4.
Load and write-back of different slots         Load first; the write-back waits. Values are unaffected.
Host access and load, write-back, init         The host access waits. A host write to a slot that has a burst
                                               queued races its write-back: the later write wins, order free.
Host read of a word being written back         Returns the old or the new word, order free.
Reference write and interpolator read          The read goes first; the word waits in the window's input register.
Reference write and host access to a bank      The reference write goes first if it writes the same bank. A
                                               write to another bank does not hold the host access.
Reference write over a sample still in use     Never. A word past the window waits, and a word before the oldest
                                               sample in use is taken without being written (specification,
                                               section 4.2). A word of a later packet at a timestamp that the
                                               window already holds is written again over it, with the same
                                               sample (specification, section 4.1).
Packet header and queue                        Paired with the oldest descriptor without a packet (section 4.2).
Packet after its descriptor has gone           Discarded up to its tlast.
Descriptor and late or guard rule              Dropped with a status beat; its packet is still consumed. The
                                               packets of the other descriptors and bursts are not cut
                                               (specification, section 4.2).
Load and a burst waiting for its hand-off      No load. The descriptor stays at the head and is dropped as late
                                               at the next sample, with its status beat. Under any cadence of
                                               n_comp_valid no load overwrites a waiting burst, every loaded
                                               burst leaves with its status beat, and the queue's capacity
                                               returns with the cadence (specification, sections 3.4 and 4.5).
                                               In release 1.2 the load went ahead. At a 7-clock cadence the
                                               third load overwrote the waiting burst, its beat was lost, and
                                               the queue kept one loaded entry until core_rst_n.
Head decision and a valid in the next clock    The valid is judged one clock later against the new head. A burst
                                               loaded in that clock slips at it (specification, sections 3.3 and
                                               4.3).
Early valid after a burst's last sample        The burst is estimated from its whole window. Its hand-off moves
                                               to the end of the next period of full length (specification,
                                               sections 4.5 and 5.4).
Two status beats                               One per clock, in completion order. A solver beat and a drop that
                                               complete in the same clock leave in that order, the drop's in the
                                               next clock.
core_rst_n alone                               Section 2 of the specification. The outputs take their reset
                                               values after the port's edge 0;
                                               an instance below sees whole samples or none. Register bank
                                               untouched; STATUS shows core_ready 0; an indirect command fails
                                               with ind_error.
                                               The bank sends CTRL again once core_ready rises (section 3.2).
core_rst_n during an indirect command          The command ends with ind_error; the core does not execute it
                                               after the reset.
core_rst_n during a CTRL write                 CTRL keeps the write, and the core takes it after the reset, by
                                               the send at core_ready at the latest. In release 1.2 the core
                                               could keep 1 and 1.
ctrl_rst_n alone                               Registers to reset values at the port's edge 0 (specification,
                                               section 2); the core keeps cancelling with its copy
                                               of CTRL until the bank sends CTRL = 3 after the reset (section
                                               3.2); an access the core has taken completes, response dropped.
ctrl_rst_n during a CTRL write                 The write is lost. The core may take it for bursts loaded before
                                               the send after the reset, then takes 1 and 1. In release 1.2 the
                                               core could keep the cut write while CTRL read 3.
First clock after core_rst_n ends              Initialization runs; the feeds' tready stay low until core_ready.
First clock after ctrl_rst_n ends              A held request is taken once the synchronizer releases.
IND_CMD written while ind_busy                 Ignored.
=============================================  ===================================================================
