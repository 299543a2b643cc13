# Supply connection of new cells

# Connect the supply pins of the buffers and cells that repair has added
global_connect
