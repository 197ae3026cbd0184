Channel sign-off on the new grid
================================

Two whole runs of ``signoff run signoff/dmc_channel.toml -j 8 --record``
judged the channel layouts of ``partitions-route-2`` before the ECO stage
existed.

``signoff-channel-3`` ran on the first new grid (0.312 um straps at 2.7
um, macros where the zones put them). Its verdict was ``SIGNOFF FAIL``
with 25 checks passed. The drop fell from 2.11% and 2.25% to::

   fail drop/VDD: 0.57032 % (at most 0.5), 3.59 mV at u_read_buffer.u_rbuf_lo.u_macro (64.684, 13.92)
   fail drop/VSS: 0.65254 % (at most 0.5), 4.11 mV at u_read_buffer.u_rbuf_lo.u_macro (64.684, 13.92)

and two more items failed::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst
   fail pending/*: nothing fails under the pending row dmc_*:record: remove the row

``signoff-channel-4`` ran on the 0.408 um straps with each register file
centred between a VSS and a VDD strap. Every check passed but one, ir
included, and the verdict was ``SIGNOFF FAIL`` for ``port_buffers`` on
``core_rst`` alone. Its report was overwritten by the next run before the
drop figures were copied out, so only the verdicts above are kept here.

Both misses of ``port_buffers`` came from the port placer, which leaves an
input that drives a reset gate unbuffered. The ECO stage of
``partitions-route-2`` now buffers every such input on the routed layout.
