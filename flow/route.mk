# the platform's clock routing layers start at M4
