# Supply connection of new cells

# Connect the buffers and resized cells of the repair to VDD and VSS
global_connect
