# Register arrays

# Map unpacked register arrays to flip-flops word by word before synthesis.
# The memory passes would join the words of such an array into one wide word
# and number its bits afresh, so its flip-flops would lose their RTL names.
memory_collect
memory_map
