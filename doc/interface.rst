.. ----------------------------------------------------------------
.. interface.rst  Burgee-SRM pins, formats, rules and registers
.. ----------------------------------------------------------------

==========================================
Burgee-SRM interface specification
==========================================

Burgee-SRM maps twelve AU-3 containers, received as four STM-1s on an
STM-4 telecom add bus, into 125 us radio frames for a microwave modem, and
maps the radio frames that the modem receives back onto an STM-4 drop bus.
The number of containers that the radio carries follows a 3-bit profile
that the modem gives at every frame boundary. This document specifies what
is seen at the pins and registers, fully enough to verify the chip from it.
The plan (Burgee-SRM design plan) gives the floorplan, clocking and sizes.

1 Pins
======

The chip has 68 signal pads and 16 supply pads. Every signal pad is a kit
I/O cell. The board loads each pad with 10 pF, but for ``spi_miso``, which
drives the SPI host's own line and sees 8 pF. Outputs are 30 mA pads. The
pins are listed in the table below.

.. table:: Signal pins

   ==================  =====  ========  =====================================================
   Pin                 Dir    Clock     Function
   ==================  =====  ========  =====================================================
   add_clk             in     --        Add bus clock, 77.76 MHz (SDC clock ``tel_clk``)
   add_data[7:0]       in     add_clk   Add bus byte
   add_j0              in     add_clk   High with the J0 byte of each STM-4 frame
   drop_clk            out    --        Forwarded ``add_clk`` (SDC clock ``drop_clk``)
   drop_data[7:0]      out    drop_clk  Drop bus byte
   drop_j0             out    drop_clk  High with the J0 byte of each STM-4 frame
   core_clk            in     --        Core clock, 120 MHz
   mdm_clk             in     --        Modem clock, 50 MHz, system-synchronous
   mdm_tx_data[15:0]   out    mdm_clk   Transmit word; scan-out of chain k on bit k
   mdm_tx_sof          out    mdm_clk   High with the first word of a radio frame
   mdm_tx_en           in     mdm_clk   The modem takes the word on the pins at this edge
   mdm_rx_data[15:0]   in     mdm_clk   Received word; scan-in of chain k on bit k
   mdm_rx_en           in     mdm_clk   A received word is on ``mdm_rx_data`` at this edge
   mdm_profile[2:0]    in     mdm_clk   Modem profile, sampled when the modem takes a first word
   spi_sck             in     async     SPI clock, mode 0, at most 10 MHz
   spi_cs_n            in     async     SPI chip select, active low
   spi_mosi            in     async     SPI data in
   spi_miso            out    async     SPI data out, driven while ``spi_cs_n`` is low
   irq                 out    core_clk  Interrupt, active high
   rst_n               in     async     Chip reset, active low
   test_mode           in     static    Scan test mode, low in operation and during MBIST
   scan_en             in     static    Scan shift enable, low in operation
   ==================  =====  ========  =====================================================

Every bus is sent most significant bit first where it is serialized, and
bit 7 of a byte is its first bit on the line in SDH terms.

2 Clocks and resets
===================

2.1 Clock domains
-----------------

The chip has three mutually asynchronous clock domains. The telecom domain
runs on ``add_clk`` and launches the drop bus, whose clock ``drop_clk`` is
``add_clk`` forwarded through the chip without inversion. The drop bus
therefore changes after each rising edge of ``drop_clk`` and is sampled by
the next one. The modem domain runs on ``mdm_clk``. Everything else runs on
``core_clk``. Every crossing passes through a Gray-pointer FIFO, a held word
qualified by a synchronized toggle, or a two-flop synchronizer.

2.2 Resets
----------

``rst_n`` resets every domain. It is asserted asynchronously and released
synchronously in each domain. Three soft resets are bits of the CONTROL
register: TEL_RESET (telecom domain), MDM_RESET (modem domain) and DP_RESET
(the core datapath). The SPI register file, the interrupt logic, the MBIST
controller, the drop bus frame counter of the pointer generator and the J1
trace indexes are reset only by ``rst_n``. A soft reset bit holds its
domain in reset for as long as it is set.

Each FIFO and toggle pair is reset, at both ends, whenever either domain
with an end in it is in reset. The request crosses into the other domain
through a reset synchronizer, and the reading end shows no word until both
ends have left reset. The drop FIFO is the exception: its core end is not
reset by DP_RESET, because it must carry AIS-P while the datapath is in
reset. The FIFO ends and their resets are listed below.

.. table:: FIFO ends and the resets that clear them

   ============  =============  ==============  ==============================
   FIFO          Write domain   Read domain     Cleared by
   ============  =============  ==============  ==============================
   Add           telecom        core            rst_n, TEL_RESET, DP_RESET
   Drop          core           telecom         rst_n, TEL_RESET
   Transmit      core           modem           rst_n, MDM_RESET, DP_RESET
   Receive       modem          core            rst_n, MDM_RESET, DP_RESET
   Profile       modem          core            rst_n, MDM_RESET, DP_RESET
   ============  =============  ==============  ==============================

No port accepts a transfer while the logic behind it is in reset. What each
reset does on its own is given in the next table.

.. table:: Effect of each reset alone

   ===========  ==================================================================
   Reset        Effect at the pins
   ===========  ==================================================================
   rst_n        Everything in reset. ``drop_data`` all ones, ``drop_j0`` low,
                ``mdm_tx_data`` 0x0000, ``mdm_tx_sof`` low, ``spi_miso`` not
                driven, ``irq`` low. Registers return to their reset values.
   TEL_RESET    Add bus bytes are ignored. ``drop_data`` holds all ones and
                ``drop_j0`` is low. Every add-side container loses its pointer
                and is sent with pointer 1023 (section 6.4) until the add bus
                is framed and its pointers are reacquired. The drop frame
                resumes after the reset without the up to 16 bytes that
                were in the drop FIFO, so one J0 period is short.
   MDM_RESET    ``mdm_tx_en``, ``mdm_rx_en`` and ``mdm_profile`` are ignored.
                ``mdm_tx_data`` holds 0x0000 and ``mdm_tx_sof`` is low. The
                demapper loses radio sync and every drop container is sent
                as AIS-P until sync and pointers are reacquired. After the
                reset the mapper starts a new radio frame.
   DP_RESET     The framer, pointer interpreter, stores, mapper, demapper
                and the per-container state of the pointer generator are
                reset, but for the outgoing pointer (DROP_STATUS_n) and a
                pointer word begun in H1, which H2 completes. Add bus bytes
                are ignored and the modem is offered the idle word 0x0000
                with ``mdm_tx_sof`` low. The drop bus keeps its frame, with
                J0 and AIS-P in every AU-3 but for the H2 of a pointer word
                begun before the reset.
                Counter and trace RAM contents are kept.
   ===========  ==================================================================

While ``test_mode`` is high, each domain's reset comes straight from the
``rst_n`` pin and the soft reset bits have no effect, so that a shift can
never fire a reset.

3 Add bus
=========

3.1 Frame and byte positions
----------------------------

The add bus carries one byte at every rising edge of ``add_clk``, with no
gaps, 9,720 bytes for each 125 us STM-4 frame. Byte ``b`` of a frame (0 to
9,719) lies in row ``r = b div 1080`` and column ``c = b mod 1080``, both
counted from 0. ``add_j0`` is high with the J0 byte, which is byte 24 (row 0,
column 24, after the twelve A1 and twelve A2 bytes).

Column ``c`` belongs to STM-1 ``s = c mod 4`` at STM-1 column
``k = c div 4``. Columns ``k`` from 0 to 8 are section overhead. In row 3
they are the AU-3 pointers: ``k`` = 0, 1, 2 are H1 of AU-3 ``a`` = 0, 1, 2,
``k`` = 3, 4, 5 are H2 and ``k`` = 6, 7, 8 are H3. Columns ``k`` from 9 to
269 belong to AU-3 ``a = (k - 9) mod 3`` at AU-3 column
``j = (k - 9) div 3`` (0 to 86). Container ``n`` is AU-3 ``a`` of STM-1
``s``, with ``n = 3s + a`` (0 to 11).

The payload byte of an AU-3 in row ``r`` and column ``j`` has the pointer
offset ``o = ((r + 6) mod 9) * 87 + j``, from 0 (row 3, column 0, the byte
after H3) to 782 (row 2 of the next frame, column 86). The 783 offsets from
row 3 of one frame to row 2 of the next form one pointer frame.

3.2 Framing
-----------

The framer counts 9,720 bytes from the last J0 that it accepted. A J0 on the
expected byte keeps the count. A J0 anywhere else restarts the count from
it, counts an add frame slip (counter 0xC0) and sets IRQ_STATUS bit 0. A
missing J0 is ignored. The first J0 after a reset is taken without a
slip. Until the first J0 after a reset, no byte is passed
on, and every container is out of pointer (in LOP for the purpose of the
radio slot, without counting an LOP entry).

4 Pointer interpreter
=====================

4.1 Pointer word
----------------

H1 and H2 form the 16-bit pointer word: bits 15 to 12 are the new data flag
N, bits 11 and 10 are the SS bits, which are ignored, and bits 9 to 0 are
the pointer value P. The I bits are P[9], P[7], P[5], P[3] and P[1]; the D
bits are P[8], P[6], P[4], P[2] and P[0]. N is *normal* when at least three
of its bits match 0110 and *enabled* when at least three match 1001. A value
is in range from 0 to 782.

4.2 Classes
-----------

Each pointer word is put into exactly one class, in this order of test,
against the accepted pointer A of its container.

.. table:: Pointer word classes

   ==========  =================================================================
   Class       Condition
   ==========  =================================================================
   AIS         H1 and H2 both 0xFF
   NDF         N enabled and P in range
   NORM        N normal and P equal to A
   INC         N normal, at least three I bits inverted against A and at most
               two D bits inverted, in state NORM only
   DEC         N normal, at least three D bits inverted against A and at most
               two I bits inverted, in state NORM only
   NEW         N normal, P in range and not equal to A
   INVALID     anything else
   ==========  =================================================================

4.3 States
----------

Each container is in one of three states: NORM, AIS or LOP. After reset
every container is in LOP with A = 0 and all counts at 0. The transitions are
below. "Three NEW" means three consecutive pointer words of class NEW (or,
in AIS and LOP, of class NORM or NEW) with the same value. Each count is
cleared by any word that does not continue it.

.. table:: Pointer interpreter transitions

   ======  =====================================  ======  =========================================
   State   Event                                  Next    Action
   ======  =====================================  ======  =========================================
   NORM    NORM                                   NORM    none
   NORM    INC                                    NORM    A = A + 1 mod 783, offset 0 of this
                                                          pointer frame is a stuff byte, count
   NORM    DEC                                    NORM    A = A - 1 mod 783, H3 of this frame
                                                          carries a VC-3 byte, count
   NORM    NDF                                    NORM    A = P, count
   NORM    three NEW with the same P              NORM    A = P, count
   NORM    eighth consecutive INVALID or NEW      LOP     count
           without three equal
   NORM    eighth consecutive NDF                 LOP     count only the LOP entry (e = 6),
                                                          A is not moved
   NORM    third consecutive AIS                  AIS     count
   AIS     NDF                                    NORM    A = P, count as NDF
   AIS     three NORM or NEW with the same P      NORM    A = P
   AIS     eighth consecutive INVALID or NEW      LOP     count
   LOP     three NORM or NEW with the same P      NORM    A = P
   LOP     third consecutive AIS                  AIS     count
   ======  =====================================  ======  =========================================

Every INVALID word counts e = 7 in every state, and the word that enters
LOP also counts e = 6. An NDF word equal to A in NORM counts e = 3 and moves
nothing. An NDF word in LOP changes neither the state nor A, and clears
the count of equal NORM or NEW words. In AIS and LOP, words shaped
like INC or DEC are taken as NEW or INVALID. INC
and DEC are taken in any frame; the sender's spacing of at least four
frames is not enforced. A change of A takes effect in the pointer frame
that carries the word. The VC-3 with its two fixed stuff columns then fills
the 783 offsets with J1 at offset A. Sequence position
``q = (o - A) mod 783`` is J1 at 0, B3 at 87, and a fixed stuff byte
wherever ``q mod 87`` is 29 or 58. With DEC, H3 holds position
``q = (782 - A) mod 783`` of the new A, with the same rules: it is not
written when it is fixed stuff, and it is J1 when ``q`` is 0. The other
positions are the VC-3, 765 bytes between J1s, which is written to the
transmit store in order, with J1 marked. Nothing is written while a
container is not in NORM.

4.4 Path monitoring
-------------------

B3 is checked as a BIP-8 over all 765 bytes of the previous VC-3. A mismatch
counts one B3 block error. The B3 byte that follows the first J1 after the
container enters NORM, or after A changes by NDF or three NEW, is not
checked. The B3 byte after it is checked. The J1 byte of
each VC-3 in NORM is written to the add J1 trace of its container (section
10.3).

5 Elastic stores
================

Each direction holds 512 bytes for each container. The store runs centred
at 256 bytes. A byte reaches the reader a few cycles after it is written,
and the reader always receives the bytes in the order written. Fill is counted at
byte level. Each store marks the position of the last J1 written, and the
reader derives from it the number of VC-3 bytes ahead of the next J1, which
is 765 bytes after the last one once that has been read. A pointer move
upstream (NDF or three NEW, section 4.3) restarts the container in its
store, and so does a byte due as the next J1 that is not marked J1, or a J1
written at any other distance from the previous one. The J1 distance is
thus never derived from a J1 more than 765 bytes old. The reader then
restarts the container (sections 6.6 and 9.3). A transmit slot whose store
restarted itself with no upstream move (after an add frame slip) restarts
only if one of its slot overheads is formed before the store holds 256 bytes
and a J1 written since that restart. Otherwise that slot overhead carries
the pointer to the new J1, and the slot's bytes run on. A slot overhead
formed before an upstream move stands with its pointer, and the first one
formed after it carries pointer 1023.

6 Radio frame
=============

6.1 Length and content
----------------------

A radio frame is exactly ``F`` 16-bit words, with ``F = F(p)`` from the
PROFILE register of the frame's profile ``p``. The frame carries ``m`` slots,
one for each container in its slot map. Its content is ``C`` words:

    C = ceil((8 + 769 m) / 2)

so twelve slots need 4,618 words of the 6,250 that 50 MHz gives. Content
bytes are packed two to a word, the first in bits 15 to 8. The frame is laid
out as follows:

1. Words 0 to 3 are the header (section 6.2).
2. The other ``C - 4`` content words are spread over frame words 4 to
   ``F - 1``. Frame word ``4 + i`` carries the next content word when
   ``floor((i + 1)(C - 4) / (F - 4)) > floor(i (C - 4) / (F - 4))``, and is
   otherwise the idle word 0x0000.
3. The content bytes after the header are first the slot overheads, four
   bytes for each carried container in ascending container order, then 765
   payload positions for each slot, byte-interleaved in ascending container
   order (position 0 of every slot, then position 1, and so on). When the
   content has an odd number of bytes, a last byte 0x00 completes it.

A profile must have ``C <= F``, computed for ``n(p)``. A profile whose
``F(p)`` is too small for ``n(p)`` slots is sent with no slots. ``F(p)``
must lie between 16 and 6,250; other values give undefined frames. After a
reset the mapper uses profile 0 for its first two frames. The first
announces profile 0 as its next profile, and the second announces the
profile sampled at the first word of the first (section 6.3).

6.2 Header
----------

The header holds this frame's profile and slot map and the next frame's,
under one CRC. Bit ``n`` of a slot map is set when container ``n`` is
carried.

.. table:: Radio header

   ======  ===============================================================
   Word    Content
   ======  ===============================================================
   0       Sync word 0xF628
   1       Bit 15 zero, bits 14 to 12 profile of this frame, bits 11 to 0
           slot map of this frame
   2       Bit 15 zero, bits 14 to 12 profile of the next frame, bits 11 to
           0 slot map of the next frame
   3       CRC-16 over words 1 and 2
   ======  ===============================================================

The CRC is CRC-16/CCITT: polynomial 0x1021, initial value 0xFFFF, bits
taken most significant first, no final inversion, over the four bytes of
words 1 and 2 in order. Its check value over the ASCII string "123456789" is
0x29B1.

6.3 Profile timing
------------------

The mapper builds frames ahead of the pins. The profile sampled when the
modem takes the first word of frame ``N`` is announced as the next profile
in the header of frame ``N + 1`` and governs frame ``N + 2``. The carried
set of a profile is the ``n(p)`` enabled containers of highest PRIORITY,
ties going to the lower container number. Containers that stay in the
carried set across a change lose no byte.

6.4 Slot overhead
-----------------

Each slot overhead is four bytes, OH0 to OH3, listed below.

.. table:: Slot overhead

   =====  =================================================================
   Byte   Content
   =====  =================================================================
   OH0    Bits 7 to 4 new data code (1001 new, 0110 normal), bits 3 and 2
          zero, bits 1 and 0 pointer bits 9 and 8
   OH1    Pointer bits 7 to 0
   OH2    Bits 7 and 6 zero, then three copies of the justification code
          in bits 5 and 4, 3 and 2, 1 and 0: 00 none, 01 positive,
          10 negative
   OH3    Negative opportunity byte: a VC-3 byte with a negative
          justification, otherwise 0x00
   =====  =================================================================

The data bytes of a slot in one frame are OH3 when the justification is
negative, then payload positions 0 to 764, less position 0 when the
justification is positive (that position is then 0x00). A frame thus carries
764, 765 or 766 data bytes of a slot.

The pointer is the number of data bytes of the slot in this frame that come
before the next J1, counted from the first data byte. When this frame holds
no J1 the pointer counts past its end, so it lies between 0 and 764. The
value 1023 means that the container has no valid VC-3 (its add side is in
AIS or LOP, or its store is restarting): its data bytes are then 0xFF, OH3 is
0x00 and the justification code is none.

The new data code is 1001 in the first frame that carries the true pointer
after a restart of the slot (section 6.6), and in a frame whose pointer
differs from the one predicted. Every other frame, pointer 1023 included,
carries 0110. Between restarts a pointer differs from the prediction only
after a store restart that the slot follows at once (section 5). The
prediction is ``(P - D) mod 765``, where ``P`` and ``D``
are the previous frame's pointer and data byte count. That is ``P - D`` when
the previous frame held no J1, ``P + 765 - D`` when it held one, and
``P + 1530 - D`` when it held two (pointer 0 with 766 data bytes, where both
J1 bytes are marked as J1).

6.5 Justification
-----------------

The mapper decides each slot's justification from its store fill when it
builds the slot overhead. Fill above 256 + 16 bytes sends a negative
justification (one byte more) and fill below 256 - 16 a positive one. The
two thresholds are 32 bytes apart, beyond the fill's swing within a frame
(Burgee-SRM design plan, section 4.2). A fill below 32 or above 480 makes
the mapper restart the slot and count a slip, and so does an overrun store
whatever its fill (section 7.3).

6.6 Restart of a slot
---------------------

A slot restarts when its container enters the carried set, when its add
side returns to NORM, when its store restarts it (section 5), and on a
slip. The restart is the first slot overhead of the container that the
mapper forms after the event. From there the mapper sends pointer 1023
until the store holds at least 256 bytes written since the restart, among
them a J1. It then sets the fill to 256 and sends the true pointer with the
new data code. The fill limits of section 6.5 apply only to a slot that is
not restarting.

7 Modem interface
=================

7.1 Transmit
------------

The word on ``mdm_tx_data`` and ``mdm_tx_sof`` stays until a rising edge of
``mdm_clk`` at which ``mdm_tx_en`` is high. That edge hands the word to the
modem, and the next word appears after it. ``mdm_tx_sof`` is high with word
0 of every frame. If no word is ready, the idle word 0x0000 is shown with
``mdm_tx_sof`` low and nothing of a frame is lost; this never happens in
operation. At that first-word edge, ``mdm_profile`` is sampled for frame
``N + 2`` (section 6.3).

The modem takes one frame each 125 us, ``F`` words at an even pace, never
more than 8 words ahead of or behind ``F`` words per 125 us. The profile it
samples must have ``F(p)`` no more than 6,250.

7.2 Receive
-----------

At each rising edge of ``mdm_clk`` at which ``mdm_rx_en`` is high,
``mdm_rx_data`` holds a received word. The chip assumes nothing of the
received pace beyond the transmit rule above.

7.3 Pauses beyond the pace rule
-------------------------------

A modem that holds ``mdm_tx_en`` or ``mdm_rx_en`` low far beyond the pace
rule makes the stores slip. No word of a radio frame is lost or repeated at
the pins: the transmit frame goes on with the word after the pause, and the
demapper keeps SYNC, because it counts words and not time. Each store holds
a ring of 512 byte places for each container, and its fill is the difference
of its 10-bit write and read counts. A write is never refused, so a byte
written 512 bytes after one that is still unread takes its place. While the
store holds an unread byte, a read returns the byte last written to its
place before the read.

A container's store is marked overrun when a byte is written onto a place
that is still unread since the container was last centred. The mark is
cleared when the container is centred (sections 6.6 and 9.3) and by
DP_RESET. It restarts a running container in the same way as a fill beyond
the slip limit, whatever the 10-bit fill shows, so every pause that
overruns a store has the same outcome, however long it lasts.

A read of a transmit store that holds no unread byte gives 0x00 and leaves
the read where it is, so the slot's later bytes in that frame come late by
one place for each such read. The first such read counts a transmit store
slip, unless the slot is already due to restart, and the slot restarts at
its next slot overhead.

While ``mdm_tx_en`` is low the mapper stops, and the add side goes on
writing every carried container's transmit store at 765 bytes per 125 us
(6.12 bytes per us). What a running slot does depends on the fill that the
pause leaves, counted as the fill when the pause begins plus the bytes
written during it. The outcomes are listed below. From the centre of 256
bytes, a fill of 480 is reached after 36.6 us and one of 512 after 41.8 us,
and any longer pause overruns the store.

.. table:: Transmit store after a pause

   ===============  ===============================================================
   Fill             Result
   ===============  ===============================================================
   272 or less      Justifications as in section 6.5.
   273 to 480       Negative justifications, one each frame, until the fill is
                    272 or less (section 6.5).
   481 to 512       The slot restarts (section 6.6) at the first slot overhead
                    that the mapper forms after the pause began, and counts one
                    transmit store slip (ADD_COUNT ``16n + 10``). That frame
                    carries pointer 1023 and 0xFF data bytes. The frames after
                    it carry pointer 1023 until the store holds 256 bytes
                    written since the restart, among them a J1, and then the
                    true pointer with the new data code.
   513 or more      The store is overrun. The slot restarts as for a fill of 481
                    to 512 and counts exactly one transmit store slip, for any
                    length of pause.
   ===============  ===============================================================

The mapper forms the words of a frame ahead of the modem, since the
transmit FIFO and the word registers lie between them. A slot overhead is
decided when the mapper reads the slot's store fill and J1 distance, just
after it forms the content word before the one that carries its OH0 and
OH1 (content word ``4 + 2k`` for slot ``k`` of the frame, counted from 0,
placed as in section 6.1). A running slot restarts at the first of its
slot overheads that the mapper forms after the pause began. A slot
overhead formed before the pause stands with its pointer, and the data
bytes of the slot in that frame after the pause are the bytes last written
to the places read. In an overrun store these lie a multiple of 512 bytes
on in the VC-3 stream from those expected. For most pauses this is the
frame in which the pause begins, and the restart comes in the next frame.
Each data byte is read at some time between the decision of its slot
overhead and its word at the pins. That time is not specified, so a place
written within it can give the old byte or the new one.

The first slot overheads of frame ``N + 1`` are already decided when the
modem has taken all but the last few words of frame ``N``. That number of
words is the slot's lead. A pause that begins with no more words of frame
``N`` left than the lead leaves frame ``N + 1`` with such bytes under the
slot's pointer too, and the restart comes one frame later. The later slots
of a large frame are decided only after the modem has taken the first words
of their own frame, and their lead is given as the negative of that number.
A pause that begins before that many words of the frame are taken restarts
the slot in that frame. No other frame carries bytes from the wrong place
under a valid pointer.

The lead follows from the words that stand between the mapper and the
pins. The mapper reads the store of slot ``k`` once it has formed content
word ``2k + 3``, and at that point the frame words from the one that the
modem takes next up to frame word ``w(2k + 1)``, the word that carries
content word ``2k + 1``, fill the 18 words that the transmit FIFO and its
registers hold. The lead of slot ``k`` in a frame of ``F`` words and ``C``
content words is thus

    lead(k) = 18 - w(2k + 1)

where ``w(c) = c`` for the header words (``c < 4``) and, by the spread rule
of section 6.1,

    w(c) = 3 + ceil((c - 3)(F - 4) / (C - 4))

for the others. The lead falls as ``F`` grows, because the idle words push
the content further into the frame. For each slot count it is therefore
smallest at ``F`` of 6,250 words and largest at ``F = C``, the shortest
frame that carries the slots. At ``F = C`` every word carries content, so
the lead of slot ``k`` is ``17 - 2k`` for every slot count, from 17 for
slot 0 to -5 for slot 11 of twelve. The lead at ``F`` of 6,250 words is
listed below by the number of slots in the frame.

.. table:: Mapper's lead in words, F = 6,250

   =====  =========================================================
   Slots  Lead of slot 0, 1, 2 and on
   =====  =========================================================
   1      17
   2      17, 15
   3      17, 15, 4
   4      17, 15, 6, -2
   5      17, 15, 8, 2, -5
   6      17, 15, 9, 4, -2, -7
   7      17, 15, 10, 5, 1, -4, -9
   8      17, 15, 10, 6, 2, -2, -6, -10
   9      17, 15, 11, 7, 4, 0, -4, -7, -11
   10     17, 15, 11, 8, 5, 2, -2, -5, -8, -11
   11     17, 15, 12, 9, 6, 3, 0, -3, -6, -9, -12
   12     17, 15, 12, 9, 6, 4, 1, -2, -4, -7, -10, -13
   =====  =========================================================

The rule was checked in simulation at the frame lengths below, each with
every slot count that it carries, 66 cases in all. Each case ran pauses of
100 words begun at every word from 24 before the end of a frame to 16 after
the start of the next, and noted for each slot whether its overheads were
decided before the pause ended. Every measured lead equals the rule, and
the reference model's self-tests compare the two.

.. table:: Frame lengths of the lead measurement

   ===================  ===========  =====================================
   F (words)            Slots        Reason
   ===================  ===========  =====================================
   6,250 and 6,000      1 to 12      Testbench profiles
   5,000                1 to 12      Testbench profile
   4,321                1 to 11      Testbench profile
   3,000                1 to 7       Testbench profile
   C (389 to 4,618)     1 to 12      Shortest frame for each slot count
   ===================  ===========  =====================================

Without a pause the mapper can trail the lead by up to 7 words in a long
frame, where the modem takes a word on most edges. It fills the transmit
FIFO within the first words of a pause, so the lead sets the restart frame
of every pause long enough to slip. The pause cases at two and twelve slots
restart each slot in the frame that the table gives.

A slot that restarts for another reason is not overrun by the refill that
follows, because its store is then written while nothing reads it. Such
reasons are the container leaving or entering the carried set, MDM_RESET,
and a J1 move in the store (section 5). That restart takes precedence and
counts no transmit store slip, and the centring that ends it clears the
mark. For MDM_RESET this is the rule of section 10.3 for a change that a
reset forces.

While ``mdm_rx_en`` is low the demapper writes nothing, and the pointer
generator goes on reading every running container's receive store at the
same 6.12 bytes per us. Once a store is empty, each byte that it cannot give
is sent as 0x00 and counted as a receive store slip (DROP_COUNT
``16n + 11``), once for each byte (section 9.3). The latched fill changes
only at a radio sync word, so nothing restarts during the pause. The fill
latched at the first sync word after it decides the rest. Below 32 the
container restarts at its next pointer frame and counts one more slip, is
sent as AIS-P and returns with N = 1001 (section 9.3). Between 32 and 239
the generator sends increments, at least four frames apart, until the fill
is 240 or more.

A receive store cannot overrun while ``mdm_rx_en`` is low, because its
reads stop when it is empty. It overruns only when its reads stop while the
demapper goes on writing. That happens when TEL_RESET is held, or
``add_clk`` stops, while the modem goes on sending, because the drop FIFO
then stays full and stops the pointer generator. From the centre, such a
stop overruns the store after 41.8 us. Until the restart, the container's
bytes on the drop bus are the bytes last written to the places read, under
its last pointer. The mark restarts a running container at the first
pointer frame that the generator decides after its reads stopped. That
pointer frame is sent as AIS-P, and the container returns with N = 1001
(section 9.3). The container counts exactly one receive store slip
(DROP_COUNT ``16n + 11``) for any length of stop, also when the restart
falls in the first frame after a new data flag. The generator decides a
pointer frame about 180 bytes before its pointer row (row 3), so a stop
that begins within those bytes delays the restart by one pointer frame. As
in the transmit direction, a container that is restarting for another
reason counts no slip.

A modem that loops its transmitted frames back pauses both directions at
once. A transmit store that passes 480 then restarts its slot, and each
looped container counts exactly one transmit store slip. The far end sees
pointer 1023 for the container (section 8.2), sends it as AIS-P (DROP_COUNT
``16n + 6`` counts once) and restarts it on the new data code that follows.

8 Demapper
==========

8.1 Frame synchronization
-------------------------

In HUNT the demapper searches every word for 0xF628 followed by two header
words and a good CRC. A candidate gives the frame length ``F`` of the
profile in its word 1. When the word ``F`` words after the candidate is
again a sync word with a good CRC, the demapper is in SYNC (counter 0xC2).
In SYNC each expected header is checked. A bad one (wrong sync word or CRC)
counts a CRC error (counter 0xC0); that frame is then taken with the profile
and slot map that the last good header gave for the frame after it, and a
second bad header in a row keeps the same values. Three bad
headers in a row return to HUNT (counter 0xC1, IRQ_STATUS bit 1), and every
container is dropped. The hunt then starts with the last three words of the
third bad header.

8.2 Slots
---------

The demapper finds the content words by the rule of section 6.1 and splits
the slots. The justification code is voted bit by bit over its three copies
(11 counts as none). It keeps for each carried container the pointer that it
expects, predicted as in section 6.4. A received pointer is handled as
follows:

* 1023: the container is sent as AIS-P on the drop bus (counter 6 on entry).
* A new data code (three of four bits matching 1001) with a pointer of 764
  or less: the pointer is taken at once (counter 0).
* Equal to the expected pointer: no change.
* Otherwise the frame uses the expected pointer (counter 7). The new value
  is taken when three frames in a row agree with each other under the
  prediction rule (counter 1).

A container with no expected pointer (after a restore, or after 1023) takes
only a new data code or three agreeing frames. A pointer taken with no
expected pointer, or one that differs from the expected pointer, moves J1
and restarts the container's drop side (section 9.3). A new data code equal
to the expected pointer is counted but restarts nothing. Counters 2 and 3
count every voted justification of a carried slot. The data byte at the
pointer, and 765 bytes later when the frame has 766 data bytes and pointer
0, is written to the receive store marked as J1, and to the drop J1 trace.
Data bytes are written only while the container has a taken pointer.

8.3 Restore and drop
--------------------

A container that appears in the slot map is restored (counter 4) and
restarted. A container that leaves it is dropped (counter 5), and the drop
bus sends AIS-P for it from its next pointer frame. A loss of sync drops
every carried container. Each restore or drop sets IRQ_STATUS bit 4.
RX_STATUS reads 0 outside SYNC. The demapper latches every container's receive store
fill at every radio sync word, for the pointer generator.

9 Pointer generator and drop bus
================================

9.1 Drop frame
--------------

The drop bus carries a continuous STM-4 frame with the byte positions of
section 3.1. ``drop_j0`` is high with byte 24. Section overhead bytes are
0x00 except A1 (0xF6) in columns 0 to 11 and A2 (0x28) in columns 12 to 23
of row 0, and J0 (0x01) in byte 24. The drop frame counter is reset only by
``rst_n``.

9.2 Pointers
------------

Each running container has an outgoing pointer value. H1 and H2 carry N
(0110, or 1001 for one frame after a restart), SS = 10 and the value. H3 is
0x00 unless it carries a VC-3 byte of a negative justification. The VC-3 and
its fixed stuff columns (0x00) fill the pointer frame as in section 4.3.

The generator justifies from the fill that the demapper latched: above
256 + 16 bytes it sends a decrement (D bits inverted, H3 carries the
sequence position of section 4.3), below 256 - 16 an increment (I bits
inverted, offset 0 is a stuff byte). The move takes effect in the pointer
frame that carries the inverted bits, as in section 4.3, and the next
pointer word carries the new value. Adjustments of one container are at
least four frames apart. A latched fill below 32 or above 480 restarts a
running container and counts a slip (counter 11), and so does an overrun
store whatever its fill (section 7.3).

9.3 Restart and AIS-P
---------------------

A container restarts when it is restored, when its received pointer leaves
1023, and when a taken pointer moves J1. It is sent as AIS-P (H1, H2, H3 and
all 783 payload bytes 0xFF) until its receive store holds 256 bytes written
since the restart, among them a J1. At its next pointer frame the generator
then sets the fill to 256 and sends a pointer with N = 1001 for which
offset 0 carries the VC-3 byte at the read pointer and the next stored J1
falls at the pointer's offset. A container that is not carried, or has
pointer 1023, is sent as AIS-P, and so is every container during DP_RESET.
A container stopped in mid-frame (dropped, restarted, or its pointer turned
1023) sends 0xFF for the rest of that pointer frame, and AIS-P from the next
one until its restart completes; a pointer word once begun in H1 is always
completed in H2. The 0xFF bytes begin on the drop bus within 1 us of the
word at ``mdm_rx_data`` that carries the slot overhead causing the stop. A
restarted container whose store already holds the 256 bytes and a J1 when
the next pointer frame begins sends that frame with the new pointer and
N = 1001, with no AIS-P frame between. The four
frame spacing also holds after a new data flag, and the fill limits are not
applied in the first frame after one, whose latched fill may predate the
centring. An overrun store restarts its container in that frame too
(section 7.3). A byte that the store cannot give is sent as 0x00 and
counted as a slip (counter 11), once for each such byte.

10 SPI register port
====================

10.1 Frame
----------

The port is an SPI mode 0 slave: ``spi_mosi`` is sampled at rising
``spi_sck`` edges and ``spi_miso`` changes after falling ones, most
significant bit first. ``spi_sck`` runs at 10 MHz at most, with high and
low times of 50 ns or more. The chip samples all three inputs with
``core_clk``, so they are asynchronous. A frame is 56 bits while
``spi_cs_n`` is low: a 16-bit command, 8 turnaround bits, and 32 data bits.

.. table:: SPI command word

   =======  ==================================================================
   Bits     Meaning
   =======  ==================================================================
   15       1 read, 0 write
   14       Clear after read (counter addresses only)
   13, 12   Zero
   11 to 0  Word address
   =======  ==================================================================

The turnaround bits are ignored. A write takes effect after the 56th bit. A
read returns its data on ``spi_miso`` in the data phase, the first bit
before the rising edge of bit 25. ``spi_miso`` is 0 outside the data phase
while ``spi_cs_n`` is low, and not driven while it is high. A frame cut
short by ``spi_cs_n`` rising has no effect, except that a read-and-clear
whose 16-bit command was received has cleared its counter. The timing of
the port, which follows from sampling at 120 MHz, is given below.

.. table:: SPI timing

   =================================================  ============
   Parameter                                          Value
   =================================================  ============
   ``spi_sck`` high and low time                      50 ns min
   ``spi_cs_n`` low to first rising ``spi_sck``       30 ns min
   Last rising ``spi_sck`` to ``spi_cs_n`` high       30 ns min
   ``spi_cs_n`` high time between frames              100 ns min
   Falling ``spi_sck`` to ``spi_miso`` valid          40 ns max
   ``spi_cs_n`` high to ``spi_miso`` released         40 ns max
   ``rst_n`` high to ``spi_cs_n`` low                 16.7 ns min
   =================================================  ============

The SPI pins pass through a two-flop synchronizer that ``rst_n`` clears,
so the port sees ``spi_cs_n`` two ``core_clk`` periods after it falls and
drives ``spi_miso`` from then on. After ``rst_n`` rises, the core reset
synchronizer keeps that pin synchronizer cleared for up to two further
periods (16.7 ns), after which the port samples as it does within a frame.

10.2 Register map
-----------------

Unlisted addresses read 0 and ignore writes. The registers are listed below
with their reset values.

.. table:: Registers

   ===========  ==============  ======  ===========  =========================================
   Address      Name            Access  Reset        Fields
   ===========  ==============  ======  ===========  =========================================
   0x000        ID              RO      0x53524D01   Chip identity
   0x001        CONTROL         RW      0x00000000   [0] TEL_RESET, [1] MDM_RESET, [2] DP_RESET
   0x002        IRQ_STATUS      W1C     0x00000000   [0] add frame slip, [1] radio sync lost,
                                                     [2] radio sync acquired, [3] add container
                                                     entered or left NORM, [4] drop container
                                                     restored or dropped, [5] MBIST done,
                                                     [6] event queue overflow
   0x003        IRQ_ENABLE      RW      0x00000000   Same bits; ``irq`` is high while any
                                                     enabled status bit is set
   0x004        MBIST           RW      0x00000000   [0] START (write 1; reads 1 while
                                                     running), [1] DONE, [2] REFUSED,
                                                     [25:16] FAIL, one bit per SRAM
   0x005        TX_STATUS       RO      --           [2:0] profile of the frame that the
                                                     mapper is forming, which runs up to 18
                                                     words ahead of the pins, [6:4] its next
                                                     profile, [27:16] its slot map
   0x006        RX_STATUS       RO      --           [0] in SYNC, [6:4] profile, [27:16] slot map
   0x010+p      PROFILE_p       RW      see text     [12:0] F(p) in words, [19:16] n(p)
   0x020+n      CONTAINER_n     RW      0x00000001   [0] ENABLE, [7:4] PRIORITY (15 highest)
   0x030+n      ADD_STATUS_n    RO      --           [1:0] state (0 NORM, 1 AIS, 2 LOP),
                                                     [8] carried in the frame that the
                                                     mapper is forming,
                                                     [15:10] J1 trace index,
                                                     [25:16] accepted pointer A
   0x040+n      DROP_STATUS_n   RO      --           [0] carried, [1] AIS-P, [13:4] latched
                                                     fill, [25:16] outgoing pointer,
                                                     [31:26] J1 trace index
   0x100+i      ADD_COUNT_i     RO      kept         Add event counter i (section 10.3)
   0x200+i      DROP_COUNT_i    RO      kept         Drop event counter i
   0x300+i      ADD_TRACE_i     RO      kept         Add J1 trace word i
   0x400+i      DROP_TRACE_i    RO      kept         Drop J1 trace word i
   ===========  ==============  ======  ===========  =========================================

PROFILE_p resets to F = 6,250 and n = 12 (or the number of containers that
the chip is built with). CONTAINER_n of a container beyond that number reads
0 and ignores writes. Every write to MBIST clears DONE and REFUSED, and sets
REFUSED when it writes START while DP_RESET is 0.

A register write reaches the logic within a few core cycles. The mapper
reads PROFILE and CONTAINER when it starts to form a frame's header, after
the modem has taken the first word of the frame before, and that header
announces the next frame's profile and carried set from them. The demapper
reads F(p) when it checks a header.

10.3 Event counters and traces
------------------------------

Each direction has 256 saturating 32-bit counters in an SRAM. Counter
``16n + e`` belongs to container ``n``, and counters 0xC0 upward are global.
The codes are given below. Unlisted counters stay 0.

.. table:: Event counters

   ======  ===============================================  =========================================
   Code    Add direction (ADD_COUNT)                        Drop direction (DROP_COUNT)
   ======  ===============================================  =========================================
   e = 0   B3 block errors                                  Pointers taken on a new data code
   e = 1   Pointer increments                               Pointers taken after three frames
   e = 2   Pointer decrements                               Positive justifications received
   e = 3   Pointers taken on NDF                            Negative justifications received
   e = 4   Pointers taken after three NEW                   Restores
   e = 5   AIS entries                                      Drops
   e = 6   LOP entries                                      Pointer 1023 entries
   e = 7   INVALID pointer words                            Pointer mismatches
   e = 8   Radio positive justifications sent               AU-3 increments sent
   e = 9   Radio negative justifications sent               AU-3 decrements sent
   e = 10  Transmit store slips                             New data flags sent
   e = 11  --                                               Receive store slips
   0xC0    Add frame slips                                  Radio header CRC errors in SYNC
   0xC1    Radio frames sent                                Radio sync losses
   0xC2    --                                               Radio sync acquisitions
   0xC3    --                                               Radio frames received in SYNC with a good header
   ======  ===============================================  =========================================

A radio frame counts as sent (counter 0xC1) when the mapper has formed its
last word, up to 18 words before the modem takes it. A slot's justification
or slip (counters 8 to 10) counts when its slot overhead is formed, except
the slip of a read of an empty store (section 7.3), which counts at that
read. A frame cut short by MDM_RESET or DP_RESET is not counted.

The counters of a direction are updated by a read-modify-write pipeline
on its SRAM, which starts one update every two core cycles (60 M/s).
Receive store slips (DROP_COUNT ``16n + 11``) are gathered in a pending
count for each container, and one update adds a container's whole pending
count to its counter. Every other event, transmit store slips among them,
enters a 32-entry queue and takes an update of its own. While both have
work, updates go in turn to the queue and to the pending counts, which are
visited container by container. A register read takes the next update
ahead of both.

A pending count holds up to 15 slips. A container has at most one byte in
twelve of the drop bus, so its pending count stays well below that limit
even when every byte of the bus is a slip (77.76 M events/s, above the
73.4 M/s of a receive pause at twelve containers). The queue holds the
largest burst of the other events, a pointer event of every container at
its H1 together with the events of a radio header. The counters therefore
count every event at 9 to 12 containers, for any pause length and any
profile.

An event is counted when its update starts, and a read starts in the
pipeline in the same way. A read-and-clear returns every event counted
before it. Events still in the queue or in a pending count when the read
starts are counted after the clear, as are events that meet the read in
the pipeline, so each event is in exactly one read-and-clear and none is
lost or counted twice. Every event is counted within 2 us of leaving its
source, so a read-and-clear whose command ends 2 us or more after an event
includes it unless an earlier read-and-clear did. A read without clear
changes nothing. A counter saturates at 0xFFFFFFFF, also when one update
adds several slips.

The queue and the pending counts are reset by ``rst_n`` alone, so
TEL_RESET, MDM_RESET and DP_RESET lose no event that has reached the
counters. IRQ_STATUS bit 6 is set when an event is lost because it finds
the queue full or its pending count at 15. The chip's own event rates cause
neither, so the bit marks a fault. State changes that a reset forces count
no event and set no interrupt bit. TEL_RESET does not reach the pointer
generator, so a receive store that overruns while it is held counts its
slip (section 7.3).

Releases 1.0 and 1.1 have no pending counts and a 16-entry queue, which
every event enters, receive store slips too. At their nine containers a
receive pause gives 55 M slips a second against the 60 M updates, so the
queue keeps up only while the direction has no other events, and IRQ_STATUS
bit 6 marks a lost count.

Counter and trace contents are undefined after power-up. Software clears
them by a read-and-clear of every counter, or by MBIST.

The J1 trace of container ``n`` is 64 bytes, in words ``16n`` to
``16n + 15``: byte ``i`` of the trace is in word ``16n + i div 4``, bits
``8(i mod 4) + 7`` to ``8(i mod 4)``. Each J1 byte is written at the trace
index of its container, which then steps by one modulo 64. A read of a word
that is being written returns it after the write.

11 Memory test
==============

MBIST runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
up r0) with data 0x00000000 and 0xFFFFFFFF on all ten SRAMs at once at the
core clock. The 256-word SRAMs are idle above address 255. A START
written while DP_RESET is 0 runs nothing (section 10.2), since the test
takes the SRAMs from the datapath. DONE is set at the end, with a FAIL bit
for each SRAM that read a wrong value, and IRQ_STATUS bit 5 is set. SRAM
index order is the three add stores, the three drop stores, the add trace,
the drop trace, the add counters and the drop counters. The stores and
counters hold zeros after a test. The datapath stays in reset until DONE
even if DP_RESET is cleared earlier. Counter and trace reads during the
test return undefined values and clear nothing.

12 Test mode
============

With ``test_mode`` high every flip-flop is on one of 16 scan chains. Chain
``k`` enters on ``mdm_rx_data[k]`` and leaves on ``mdm_tx_data[k]``, and
shifts while ``scan_en`` is high, at up to 20 MHz on every clock pin. SRAM
outputs read zero while ``test_mode`` is high.

13 Requests that meet
=====================

The outcome of every case where two requests meet on one address or
resource is given below.

.. table:: Meeting requests

   ================================================================  ================================================
   Case                                                              Outcome
   ================================================================  ================================================
   SPI read of a counter that an event increments in the same cycle  The read returns the count before or after the
                                                                     event; the event is never lost
   Read-and-clear against a pending event                            The event is counted once, in this read or the
                                                                     next
   J1 trace read while it is written                                 The read returns the word after the write
   Store word read while a byte of it is written                     The reader gets each byte as written, in order
   MBIST start during traffic                                        Refused unless DP_RESET is set
   Profile change while the modem pulls the header                   The profile sampled at the first-word edge
                                                                     governs frame N + 2; a change one cycle before
                                                                     the edge governs N + 2, one cycle after it N + 3
   An event from each source in one cycle                            Both are counted
   Counter or trace read during MBIST                                Undefined value, nothing cleared
   SPI write to CONTROL during a frame                               Takes effect after the 56th bit
   IRQ_STATUS clear and an event on that bit                         An event in the core cycle in which the
                                                                     write clears the bit, or later, leaves it
                                                                     set. An earlier event is cleared
   ================================================================  ================================================
