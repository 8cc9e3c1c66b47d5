Kirkwall-SIL unit interfaces
============================

These are the signals between the units of *Kirkwall-SIL specification*.
All are in core_clk unless a clock is named. A signal that ends in _valid
qualifies the fields with the same prefix for one cycle; there is no
back-pressure unless a ready is listed. "Registered" means the unit drives
it straight from a flip-flop.

Ingress mapper to scheduler x
-----------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - enq_valid
     - 1
     - a request enters the queue at the end of this cycle
   * - enq_write
     - 1
     - write
   * - enq_bank, enq_row, enq_column
     - 5, 18, 7
     - decoded address (the subchannel bit selects the scheduler)
   * - enq_tag
     - 10
     - read tag
   * - enq_wb_line
     - 6
     - write-buffer line of a write, written in the same cycle
   * - queue_ready (from the scheduler)
     - 1
     - registered, at least one entry is free; enq_valid may be high only while it is high

Ingress mapper and write buffer
-------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - wb_free (from the write buffer)
     - 1
     - registered, the free list is not empty
   * - wb_free_line (from the write buffer)
     - 6
     - registered, the line that the next allocation takes
   * - wb_write_valid
     - 1
     - allocate wb_free_line and write it with the line below
   * - wb_write_data
     - 640
     - the line, in the fabric's layout

The SRAMs are written at the end of the cycle in which wb_write_valid is
high, which is also the cycle in which the entry enters its queue. The
entry is eligible from the cycle after that.

Scheduler x to write buffer
---------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - wb_read_valid
     - 1
     - registered grant of a write sector (cycle 1 of the write path)
   * - wb_read_rank
     - 1
     - pseudo-rank, selects the bank
   * - wb_read_line
     - 6
     - write-buffer line
   * - wb_release_valid, wb_release_line
     - 1, 6
     - the line's last sector has been granted; the write buffer frees it after that read

In any cycle the two schedulers' wb_read_rank differ, because their slots
belong to opposite pseudo-ranks. The write buffer delivers to tx_formatter
x, at the end of cycle 3, the registered lane word below.

Write buffer to TX formatter x
------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - lane_valid
     - 1
     - registered, a sector for this lane
   * - lane_rank
     - 1
     - its pseudo-rank
   * - lane_sector
     - 320
     - ``{ecc[63:0], data[255:0]}`` of the sector

The TX formatter orders the beats and computes parity in cycle 4 and loads
its launch flops at the end of cycle 5.

Scheduler x and return buffer
-----------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - reserve_request
     - 1
     - registered, the scheduler's reserve is empty
   * - reserve_grant (from the return buffer)
     - 1
     - a line is given to this scheduler at the end of this cycle; never to both schedulers in one cycle
   * - reserve_line (from the return buffer)
     - 6
     - that line
   * - read_grant_valid
     - 1
     - registered grant of a read sector (cycle 1)
   * - read_grant_first
     - 1
     - it is the read's first granted sector: write the tag and set both sector states outstanding
   * - read_grant_line, read_grant_rank, read_grant_tag
     - 6, 1, 10
     - the return line, pseudo-rank and tag
   * - cancel_valid, cancel_line, cancel_rank
     - 1, 6, 1
     - a partly granted read lost its pending sector to a lane reset; mark the sector lost

Every read_grant_valid pushes ``{line, rank}`` into the lane's return-order
queue. The return buffer frees a line when it leaves the west port.

Crossing FIFO x and return buffer
---------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - fifo_valid
     - 1
     - registered, the FIFO holds a word (core side)
   * - fifo_word
     - 322
     - ``{parity_error, rank, data[319:0]}``; only valid words are written, and parity is checked on the lane side
   * - fifo_pop
     - 1
     - take the word at the end of this cycle
   * - lane_in_reset
     - 1
     - the lane's reset, synchronized into core_clk, for the return buffer and the scheduler
   * - flush_done (to the FIFO)
     - 1
     - the core has flushed the lane; the lane may clear its write pointer
   * - fifo_cleared
     - 1
     - the synchronized write pointer has been seen at zero during the flush

Register file to the core
-------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - params_valid
     - 1
     - the core holds a loaded parameter set and PARAMS_VALID is set
   * - t_same_bank_rd, t_same_bank_wr, t_same_bg, t_other_bg, t_rtw, t_wtr, read_latency, age_limit
     - 8 each
     - core-side copies, stable while params_valid is high
   * - lane_on
     - 2
     - LANE_A_ON and LANE_B_ON, synchronized
   * - drop_count_a/b, parity_count_a/b (to the register file)
     - 16 each
     - core-side counters, from the return buffer

Resets inside the core
----------------------

u_core_reset gives ``core_reset`` and ``core_refuse``. A seven-stage delay
of core_reset gives ``tx_reset``, which resets the command registers (the
registered grants), the write-buffer read stage and the TX formatters. The
ingress, the queues, the return buffer and the register file's core side
use core_reset. core_refuse also clears fab_req_ready, the command
registers' valid, tx_valid and the egress valid, so that every port of the
core is closed from the edge at which core_reset rises. Each lane has ``rx_reset`` in its own
clock, and its synchronized copy ``lane_in_reset`` in core_clk.
