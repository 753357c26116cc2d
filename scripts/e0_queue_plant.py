#!/usr/bin/env python3
import e0_plant

# writer: byte lane 1 stuck at 1 where a byte joins the assembled word, so a word holding only its byte 0
# claims byte 1 too and forwards a stale byte 1 to a read of that word
e0_plant.FAULTS["byte_lane_1"] = [
    ("dfb_writer.sv",
     "word_bytes <= (word_start ? 4'd0 : word_bytes) | byte_lane;",
     "word_bytes <= (word_start ? 4'd0 : word_bytes) | (byte_lane | 4'b0010);"),
]

if __name__ == "__main__":
    e0_plant.main()
