# Grassland-FDE reference model
