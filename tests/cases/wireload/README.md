Inputs of `make wireload-check` (flow/eco.mk) for flow/wireload.py, written by hand in the
form of OpenRCX's SPEF:

- `hold_nets.spef`: five nets, three of them driven by hold buffers (fanouts 1, 1 and 3,
  with 2, 3 and 6 fF of wire in PF units); the model must give fanout 1 a mean of 2.5 fF
  (14.4509 um of the platform's signal wire); asked for at least four nets, it must
  fall back to the four nets that cells drive.
- `broken_conn.spef`: the same with a *CONN line that has no direction; the script must
  stop on it.
