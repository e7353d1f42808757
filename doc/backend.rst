Back end
========

The back end turns the closed token blocks of both engines into one
GDeflate stream per tile. For every block it reads the symbol counts,
has three length-limited Huffman codes built, loads the code table and
writes the dynamic block into the 32 GDeflate lanes. The packer keeps the
lanes of two tiles apart and releases their 32-bit words in the order in
which a decoder reads them, and the output stage sends each tile with its
length and raw flag.

The stream
----------

This section defines every bit that the back end sends for a tile. The
model (``model/backend.py``) and the RTL follow it exactly, and a decoder
can be written from it alone. The GDeflate stream format and RFC 1951 are
assumed.

Lanes and words
~~~~~~~~~~~~~~~

A tile is one GDeflate stream of 32 lanes (the sub-streams of the format),
numbered 0 to 31. Each lane is a bit sequence filled in DEFLATE order:
Huffman codes go most significant bit first, and every other field
(header fields, code-length code lengths, extra bits) goes least
significant bit first. Lane bit ``32k + i`` is bit ``i`` of the lane's
word ``k``. The stream is a sequence of such 32-bit lane words, and each
word is sent little-endian, so stream byte ``4n`` is bits 7:0 of stream
word ``n``. Bits of a word past the last bit written to its lane are zero.

Read order
~~~~~~~~~~

The order of the words in the stream is the order in which the following
decoder reads them. It keeps a count ``left`` of bits read but not yet
consumed for each lane.

* At the start it reads stream words 0 to 31 into lanes 0 to 31, and
  ``left`` is 32 for every lane.
* The tile is decoded in rounds. In a round every lane consumes the bits of
  at most one item. The rounds of a block are defined below.
* At the end of every round, lanes 0 to 31 are visited in order, and each
  lane whose ``left`` is 32 or less reads the next stream word and adds 32
  to ``left``.
* There is no refill after the last round of the tile. The stream ends
  with the last word read by the refill before it.

An item never takes more than 28 bits, so a lane always holds the bits of
its next item. The stream is ``32 + R`` words long, where ``R`` counts the
words read by all refills of the tile, and ``out_len`` is 4 bytes per word.
The format's 128 bytes of padding are not sent, because no read of this
decoder falls outside the stream.

Blocks
~~~~~~

Every engine block becomes one dynamic Huffman block (BTYPE 2), in the
engine's block order. BFINAL is 1 on the tile's last block and 0 on the
others. Stored and fixed-code blocks are never written. A block takes the
following rounds, and the next block's header round follows the block's
last round directly. Lane bit positions carry on from block to block
without alignment.

.. list-table::
   :header-rows: 1

   * - round
     - lanes
     - items
   * - header
     - lane 0
     - BFINAL (1 bit), BTYPE (2 bits, value 2), HLIT (5), HDIST (5),
       HCLEN (4), 17 bits in all, as one item
   * - code-length code
     - lane ``i`` for ``i`` below HCLEN + 4
     - the 3-bit length of code-length symbol ``i`` of the order 16, 17,
       18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15
   * - code lengths
     - item ``k`` in lane ``k mod 32`` of the ``k div 32``-th such round
     - one run-length item: its code-length code, then its extra bits
   * - symbols
     - see below
     - one literal/length or distance symbol, then its extra bits

Lanes without an item in a round consume nothing in it. The code-length
items cover the HLIT + 257 literal/length lengths followed by the
HDIST + 1 distance lengths as one sequence, so a run may cross from the
first part into the second.

Symbol rounds
~~~~~~~~~~~~~

The literal/length symbols of the block are its tokens in order, followed
by the end-of-block symbol 256.

* In a round, every lane that took a length symbol in the previous round
  takes that match's distance symbol and nothing else.
* The other lanes take the next literal/length symbols in lane order,
  starting with the lowest lane, one symbol each.
* In the first symbol round no lane has a distance, so lanes 0 to 31 take
  the first 32 literal/length symbols.
* Once symbol 256 is placed, the remaining free lanes of that round stay
  empty. If any lane took a length symbol in that round, one more round
  carries those distances, and that round is the block's last. Otherwise
  the round of symbol 256 is the last.

Extra bits follow their symbol's code in the same lane and round. A match
therefore occupies consecutive bits of one lane: length code, length extra
bits, distance code, distance extra bits.

Codes and header fields
~~~~~~~~~~~~~~~~~~~~~~~

Three codes are built for every block by ``moco_huff_build`` (model:
``code_lengths`` in ``model/huffman.py``), and the codes themselves are
canonical, as RFC 1951 defines them.

.. list-table::
   :header-rows: 1

   * - code
     - symbols
     - counts
     - longest code
   * - literal/length
     - 286
     - the block's symbol counts, with 1 for symbol 256
     - 15 bits
   * - distance
     - 30
     - the block's distance symbol counts
     - 15 bits
   * - code-length
     - 19
     - the run-length items of the block's code lengths
     - 7 bits

The builder gives every code at least two nonzero lengths. A block without
matches therefore still has distance lengths for symbols 0 and 1.

* HLIT + 257 is one more than the highest literal/length symbol with a
  nonzero length.
* HDIST + 1 is one more than the highest distance symbol with a nonzero
  length.
* HCLEN + 4 is the position, counted from 1, of the last nonzero length in
  the code-length code order above, and at least 4.

Run-length items
~~~~~~~~~~~~~~~~

The sequence of HLIT + 257 + HDIST + 1 code lengths is split into maximal
runs of equal lengths, and every run is coded alone, from its start, as
follows.

* A run of ``n`` zeros. While ``n`` is 11 or more, write symbol 18 for
  ``m = min(n, 138)`` zeros (7 extra bits, ``m - 11``) and subtract ``m``.
  Then, if 3 to 10 zeros are left, write symbol 17 for all of them (3 extra
  bits, ``n - 3``). Then write symbol 0 for each of the one or two zeros
  left.
* A run of ``n`` copies of a nonzero length ``v``. Write symbol ``v`` once.
  While 3 or more copies are left, write symbol 16 for ``m = min(left, 6)``
  copies (2 extra bits, ``m - 3``). Then write symbol ``v`` for each of the
  one or two copies left.

The counts of these items are the counts of the code-length code.

End of the tile
~~~~~~~~~~~~~~~

The tile's last round is the last round of its final block. No refill
follows it, so the final words of the stream are those read at the end of
the round before. Their lanes may hold fewer than 32 bits of data, and the
rest of such a word is zero, as are words that lie wholly past their
lane's data.

Raw tiles
~~~~~~~~~

A tile is sent raw (``out_raw`` set) in two cases, and the consumer then
discards its bytes and keeps its own copy of the tile.

* Size. The whole stream is sent, and the tile is raw when ``out_len`` is
  not smaller than the tile (``out_len >= tile_bytes``). The tile length
  comes with the final block only, so this is decided at the end.
* Reorder overflow. The packer holds 128 words of each tile between the
  oldest word that is not yet complete and the newest word read. A word is
  complete once every one of its bits has been written to its lane. The
  items of a round are written in that round, and a match is written whole
  in the round of its length symbol. At every refill, let ``C`` be the
  number of leading complete words of the stream. The tile overflows when
  the refill reads word ``n`` with ``n - C >= 128``.

An overflowing tile carries its first ``C`` words and then one zero word,
so its ``out_len`` is ``4 * (C + 1)``. Nothing else is written for it, and
its remaining blocks are read from the engine and dropped. The model gives
a peak of 77 to 126 words between ``C`` and the newest word on random,
text, sparse and run-length data, so overflow is rare but possible.
