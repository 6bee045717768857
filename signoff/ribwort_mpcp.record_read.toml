# RECORD READ POINTER
# Releases 1.0 to 3.0 return the frame-end record FIFO's read pointer to the fabric side for its
# full flag. Release 3.1's FIFO holds a record for every entry and has no full flag.
[[crossing]]
scheme = "synchroniser"
from = ["g_pair*.u_queue_pair.port_side*.rec_rd_gray*"]
reason = "frame-end record FIFO read pointer in Gray code, one bit changing per step"
