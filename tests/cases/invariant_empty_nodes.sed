# a slot's initialization clears every tree node to leaf 0 instead of the first leaf of its subtree
s/stage1_op\.init ? EMPTY_NODES : row_node;/stage1_op.init ? '0 : row_node;/
