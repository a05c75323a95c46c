# the extra hold margin at the memories' inputs ends with the repairs
memory_hold_margin 0
