# Supply pins of the cells added since the power grid (repair buffers, ties)
global_connect
