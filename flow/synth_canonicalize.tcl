# Register arrays as flip-flops

# Map every unpacked array word by word before synth's memory pass can merge
# the constant-address writes into one wide port. That port becomes a single
# bank named after word 0 (channel_data[0][639]), which the RTL comparison
# cannot pair with the RTL's channel_data[4][127].
memory_collect
memory_map
