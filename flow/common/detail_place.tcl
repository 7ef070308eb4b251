# SUPPLIES
# Resizing after global placement adds buffers with their supply pins open.
global_connect
