Nakhodka-DRM design plan
========================

RTL partitions
--------------

The core (``clk`` domain) is split into two partitions, which the top module
``nakhodka_drm`` joins with the APB registers and the descriptor FIFO.
``symbol_path`` holds ingress, window control, the combiner, the gain table,
the demapper and the descrambler. ``soft_path`` holds the LLR buffer, the
de-rate-matcher, the soft buffer and readout. Both use the types of
``nakhodka_pkg``.

.. code-block:: systemverilog

   typedef struct packed {
     logic [30:0] c_init;
     logic [10:0] k;
     logic [9:0]  n_re;
     logic [3:0]  llr_shift;
     logic [4:0]  n_sub;
     logic        qam16;
     logic [1:0]  rv;
     logic        final_window;
     logic        new_block;
     logic        harq;
   } descriptor_t;

   typedef struct packed {
     logic        harq;
     logic        new_block;
     logic        final_window;
     logic [1:0]  rv;
     logic [10:0] k;
     logic [11:0] e;
   } window_t;

.. list-table:: ``symbol_path`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronized core reset
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``eq_valid``, ``eq_ready``, ``eq_data``
     - in, out, in
     - 1, 1, 72
     - equalizer stream
   * - ``desc_valid``, ``desc``
     - in
     - 1, 67
     - head of the descriptor FIFO
   * - ``desc_pop``
     - out
     - 1
     - takes the head (only while ``desc_valid``)
   * - ``win_valid``, ``win``, ``win_ready``
     - out, out, in
     - 1, 27, 1
     - window hand-off to ``soft_path``, before the window's first LLR
   * - ``llr_valid``, ``llr_count``, ``llr_data``
     - out
     - 1, 4, 64
     - 1 to 8 LLRs, LLR 0 of the cycle in bits [7:0]
   * - ``llr_taken``
     - in
     - 4
     - LLRs freed from the LLR buffer this cycle (credit return)
   * - ``event_last``, ``event_index``, ``event_count``
     - out
     - 1
     - one-cycle pulses for the three beat faults

.. list-table:: ``soft_path`` ports (parameter ``LANES``, 4 or 8)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronized core reset
   * - ``win_valid``, ``win``, ``win_ready``
     - in, in, out
     - 1, 27, 1
     - window hand-off, queue of at least two windows
   * - ``llr_valid``, ``llr_count``, ``llr_data``
     - in
     - 1, 4, 64
     - LLR stream, always accepted
   * - ``llr_taken``
     - out
     - 4
     - LLRs freed from the LLR buffer this cycle
   * - ``dec_valid``, ``dec_ready``, ``dec_data``, ``dec_last``
     - out, in, out, out
     - 1, 1, 48, 1
     - decoder stream
   * - ``event_block_done``
     - out
     - 1
     - one-cycle pulse on the transfer of a block's last beat

``symbol_path`` keeps a credit count of free LLR buffer entries, 128 at reset.
It takes Qm LLRs of credit for every RE of a final subframe that it accepts
and returns ``llr_taken`` each cycle, so the LLR stream never overflows the
buffer and needs no ready signal. The window's ``e`` is Qm ``n_re``.
