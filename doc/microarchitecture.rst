Unit interfaces
===============

Moco-CMP is split into units that meet at the interfaces below. Every
interface runs on ``core_clk`` unless stated, uses the synchronous
active-high reset ``rst`` of its domain, and transfers on a rising edge
where valid and ready are both high. Shared constants are in
``rtl/moco_pkg.sv``.

Hierarchy
---------

.. code-block:: text

   moco_cmp
     u_reset_sync_core   moco_reset_sync      core reset
     u_clk_div           moco_clk_div         ctl_clk, ctl_phase
     u_reset_sync_ctl    moco_reset_sync      control reset
     u_dispatch          moco_dispatch        tag steering, input FIFOs
     u_engine0/1         moco_engine          match engines
     u_backend           moco_backend         Huffman build, packer, output stage
     u_regs              moco_regs            AXI4-Lite, configuration, counters
     u_bus_pipe          moco_bus_pipe        return-bus pipeline

Byte order
----------

Byte ``k`` of a 128-bit beat is bits ``[8k+7:8k]``, and byte 0 comes first
in tile order. The same holds on the output stream, so a 32-bit word of
the GDeflate stream is little-endian within its beat and word ``j`` of a
beat is bits ``[32j+31:32j]``.

Dispatcher to engine
--------------------

One beat stream per engine, driven from the registered output of that
engine's input FIFO.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``beat_valid``, ``beat_ready``
     - to engine, from engine
     - handshake
   * - ``beat_data[127:0]``
     - to engine
     - tile bytes
   * - ``beat_last``
     - to engine
     - last beat of the tile
   * - ``beat_bytes[3:0]``
     - to engine
     - valid bytes in a last beat (0 means 16); 16 in every other beat
   * - ``beat_tag[7:0]``
     - to engine
     - the tile's tag

The engine starts a tile at the first beat after a ``beat_last`` (or after
reset) and samples its configuration then: ``cfg_candidates[2:0]`` (1 to
4), ``cfg_nice[8:0]`` (3 to 258) and ``cfg_lazy``.

Token word
----------

The engine writes one 39-bit token per literal or match.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 38
     - 1 for a match, 0 for a literal
   * - 37:29
     - literal/length symbol (0 to 255 for a literal, 257 to 285 for a match)
   * - 28:24
     - length extra bits, value (the count follows from the symbol)
   * - 23:19
     - distance symbol (0 to 29), zero for a literal
   * - 18:6
     - distance extra bits, value
   * - 5:0
     - zero

Token buffer address ``{half, index[9:0]}`` holds token ``index`` of the
block in that half. The end-of-block symbol 256 is not stored, and the
back end adds it.

Symbol counts
-------------

Counter ``k`` counts literal/length symbol ``s`` at ``k = s`` and distance
symbol ``d`` at ``k = 288 + d``. It sits in count-file word
``{half, k[5:0]}``, lane ``k[8:6]``, bits ``[12*lane+11 : 12*lane]``. Bits
63:60 of every word are zero. The EOB count is not stored.

Engine to back end
------------------

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``blk_valid``, ``blk_ready``
     - to back end, from back end
     - a closed block
   * - ``blk_half``
     - to back end
     - token-buffer and count-file half of the block
   * - ``blk_tokens[10:0]``
     - to back end
     - tokens in the block, 1 to 1,024
   * - ``blk_final``
     - to back end
     - last block of the tile
   * - ``blk_tag[7:0]``
     - to back end
     - the tile's tag
   * - ``blk_tile_bytes[16:0]``
     - to back end
     - tile length in bytes (1 to 65,536), valid with ``blk_final``
   * - ``tok_req_valid``, ``tok_req_ready``, ``tok_req_addr[10:0]``
     - from back end, to back end, from back end
     - token read request
   * - ``tok_rsp_valid``, ``tok_rsp_data[38:0]``
     - to back end
     - token read data, in request order
   * - ``cnt_req_valid``, ``cnt_req_ready``, ``cnt_req_addr[6:0]``
     - from back end, to back end, from back end
     - count-file read request
   * - ``cnt_rsp_valid``, ``cnt_rsp_data[59:0]``
     - to back end
     - count-file read data, in request order
   * - ``cnt_release``
     - from back end
     - one-cycle pulse: the back end has read every count of its oldest
       unreleased block, so the engine may clear that count half
   * - ``tok_release``
     - from back end
     - one-cycle pulse: the back end has read every token of its oldest
       unreleased block, so the engine may refill that token half

Responses have no backpressure. The back end keeps at most four requests
of each kind outstanding and must accept a response in any cycle. The
engine presents blocks in order, at most two unreleased at a time.

Back end to register file
-------------------------

Event pulses in ``core_clk``, counted by ``moco_regs`` in ``core_clk``.

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``ev_tile_done[1:0]``
     - last output beat of a tile from engine ``e`` transferred
   * - ``ev_raw_tile[1:0]``
     - with ``ev_tile_done``, the tile was sent with ``out_raw``
   * - ``ev_out_valid[1:0]``, ``ev_out_bytes[4:0]``
     - an output beat of a tile from engine ``e`` transferred, with its
       byte count (1 to 16)
   * - ``ev_block_done``
     - the back end finished emitting a block

Dispatcher to register file
---------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``ev_in_valid[1:0]``, ``ev_in_bytes[4:0]``
     - an input beat for engine ``e`` transferred, with its byte count
   * - ``ev_in_stall[1:0]``
     - a beat for engine ``e`` was presented and not taken
