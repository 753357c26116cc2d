#!/usr/bin/env python3
import argparse
import pathlib
import shutil
import sys

# Each fault is a list of (file, text, replacement); every text must occur exactly once in its file.
FAULTS = {
    # a tone's first bit inverted for one tone index
    "tone_bit": [
        ("tone_out.sv",
         "assign offer = skid_kept ? skid : {in_first, in_index, in_load, in_bits};",
         "assign offer = skid_kept ? skid : {in_first, in_index, in_load, in_bits[11:1], in_bits[0] ^ (in_index == 11'd1029)};"),
    ],
    # arbitration: an access that a mapper read defers is performed two cycles later, after a swap's select change
    "defer_late": [
        ("table_port.sv",
         "    logic             deferred;\n",
         "    logic             deferred;\n    logic             deferred_1;\n    logic             deferred_2;\n"),
        ("table_port.sv",
         "assign bridge_go = (table_req | deferred) & !map_read;",
         "assign bridge_go = (table_req | deferred_2) & !map_read;"),
        ("table_port.sv",
         "            deferred <= 1'b0;\n",
         "            deferred <= 1'b0;\n            deferred_1 <= 1'b0;\n            deferred_2 <= 1'b0;\n"),
        ("table_port.sv",
         "            deferred <= (table_req | deferred) & map_read;\n",
         "            deferred <= (table_req | deferred) & map_read;\n            deferred_1 <= deferred;\n"
         "            deferred_2 <= deferred_1 | (deferred_2 & map_read);\n"),
    ],
    # holding: the mapper's word is taken in the cycle after the read, not at the capture
    "take_early": [
        ("table_port.sv",
         "assign map_word = word_held ? held_word : taken_word;",
         "assign map_word = held_word;"),
    ],
    # forwarding: the waiting words are not forwarded
    "forward_waiting": [
        ("dfb_writer.sv",
         "if ((wait_count > 2'(k)) && (wait_addr[1'(wait_head + 1'(k))] == read_addr_last)) begin",
         "if (1'b0 && (wait_count > 2'(k)) && (wait_addr[1'(wait_head + 1'(k))] == read_addr_last)) begin"),
    ],
    # reader: the read dropped in a restart cycle takes the DFB's port from the writer
    "restart_read": [
        ("prefetch_queue.sv",
         "assign read_enable = read_request & !restart;",
         "assign read_enable = read_request;"),
    ],
    # reader: a seventh read in a row after a restart, as C0's reader makes
    "run_uncapped": [
        ("prefetch_queue.sv",
         "assign read_request = run & !beyond & room & available & !run_capped;",
         "assign read_request = run & !beyond & room & available;"),
    ],
    # writer: a waiting word is written only in a cycle that follows one without a read
    "write_slow": [
        ("dfb_writer.sv",
         "assign wait_out = (wait_count != 2'd0) & !read_enable;",
         "assign wait_out = (wait_count != 2'd0) & !read_enable & !read_last;"),
        ("dfb_writer.sv",
         "assign write_enable = run & !read_enable & ((wait_count != 2'd0) | word_full);",
         "assign write_enable = run & (wait_out | (word_full & !wait_in));"),
        ("dfb_writer.sv",
         "assign write_addr = (wait_count != 2'd0) ? wait_addr[wait_head] : word_addr;",
         "assign write_addr = wait_out ? wait_addr[wait_head] : word_addr;"),
        ("dfb_writer.sv",
         "assign write_data = (wait_count != 2'd0) ? wait_data[wait_head] : word_data;",
         "assign write_data = wait_out ? wait_data[wait_head] : word_data;"),
        ("dfb_writer.sv",
         "assign write_bytes = (wait_count != 2'd0) ? 4'b1111 : word_bytes;",
         "assign write_bytes = wait_out ? 4'b1111 : word_bytes;"),
        ("dfb_writer.sv",
         "assign wait_in = word_full & ((wait_count != 2'd0) | read_enable);",
         "assign wait_in = word_full & ((wait_count != 2'd0) | read_enable | read_last);"),
    ],
    # forwarding: the forwarded bytes are captured one cycle late
    "forward_late": [
        ("dfb_writer.sv",
         "    logic        read_last;\n",
         "    logic        read_last;\n    logic        read_after;\n"),
        ("dfb_writer.sv",
         "            read_last <= 1'b0;\n        end else begin\n            read_last <= read_enable;\n",
         "            read_last <= 1'b0;\n            read_after <= 1'b0;\n        end else begin\n"
         "            read_last <= read_enable;\n            read_after <= read_last;\n"),
        ("dfb_writer.sv",
         "        .enable      (read_last),\n",
         "        .enable      (read_after),\n"),
    ],
}


def main():
    parser = argparse.ArgumentParser(description="a copy of an RTL folder with one planted fault")
    parser.add_argument("source", help="the RTL folder to copy")
    parser.add_argument("target", help="the folder to write, replaced whole")
    parser.add_argument("fault", choices=sorted(FAULTS))
    arguments = parser.parse_args()

    source = pathlib.Path(arguments.source)
    target = pathlib.Path(arguments.target)
    if source.resolve() == target.resolve():
        sys.exit("the target must be another folder")
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)

    for name, text, replacement in FAULTS[arguments.fault]:
        path = target / name
        content = path.read_text()
        count = content.count(text)
        if count != 1:
            sys.exit(f"{arguments.fault}: {count} matches in {name} for: {text.strip()}")
        path.write_text(content.replace(text, replacement))
    print(f"planted {arguments.fault} in {target} ({len(FAULTS[arguments.fault])} edits)")


if __name__ == "__main__":
    main()
